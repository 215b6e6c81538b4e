r23: the rast16 configuration, and release 2.0 unmoved
=====================================================

The 16-sample derivative ``rast16`` is a second level of the same sources.
Its design description (``designs/rast16.json``) names the same RTL files
and the define ``SAMPLES_PER_CYCLE`` = 16, which ``rast.v`` reads for its
parameter default (8 without it). Any other size than 8, 16 or 32 stops
elaboration. The Makefile takes the top, the files and the defines of a level
from its design description alone (``make LEVEL=rast16 ...``), so that
synthesis, the simulator and the proofs build the size that sign-off builds.
The core period reaches the one functional SDC from the level's flow settings
(``RAST_CORE_PERIOD``, 909 ps in ``flow/config.mk``, 1,000 ps in
``flow/rast16.mk``) and from the mode variables of each sign-off
configuration, so there is no copied SDC. Each level builds into its own
folder (``build/`` and ``build/rast16/``).

The change was made in the working tree that became the configuration commit
of this record. Every run below is from that tree.

Release 2.0 unmoved
-------------------

The change touches files that both levels read (``rast.v``, the functional
SDC, the Makefile, the flow's make file, the synthesis script and the macro
placement script), so ``rast`` was rebuilt from synthesis to GDS at the flow's
six threads:

.. list-table::
   :header-rows: 1

   * - Result
     - r22 (commit b47b6c0, clean checkout)
     - r23
   * - synthesized netlist, digest without comments and attributes
     - d3051f55...
     - d3051f55... (the file is byte for byte equal)
   * - final DEF, sha256
     - e841e288...
     - e841e288...

The digest of r22's netlist was taken from a new clean checkout of b47b6c0,
synthesized at the same four threads, and stands in
``tests/cases/rast_2.0_netlist.sha256``. ``make check-netlist`` holds the
synthesized ``rast`` netlist to it, in CI too. Comments and attributes are
stripped before the digest, so that a comment or a source attribute does not
count. The check was seen to fail on a copy with one NAND2 turned into a
NOR2 and to pass on a copy with a comment line and an attribute added, and
sign-off's fault ``netlist_moved`` plants that change::

    netlist_digest: FAIL .../bad.v is bd34f9af..., the reference is d3051f55...
    netlist_digest: PASS .../cmt.v equals the reference d3051f55...

The 16-sample bench
-------------------

``signoff run signoff/rast16.toml --only lock,design,bench,coverage,mutants``
before any layout::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 166 s
    FIGURE samples_per_cycle 16
    FIGURE latency_cycles 29
    FIGURE cycles_per_tile 4.000
    FIGURE cycles_per_triangle 3.000

Coverage is 100% of lines and of branches. The mutants caught are 29 of 30
over all modules and 20 of 20 in control logic. The one survivor stuck the
drain synchronizer's reset at 0 in the stall's logic, which the bench does
not reach within one run. No fault of the 16-sample build was found, so the
RTL has no change beyond the define.

The define misspelt
-------------------

A copy of the design description with ``SAMPLE_PER_CYCLE`` in place of
``SAMPLES_PER_CYCLE``, under a copy of ``signoff/rast16.toml`` that names it,
builds 8 samples under the name ``rast16``. Sign-off fails it on the locked
goals::

    PASS  bench        16 of 16 items passed, 22 s
    FAIL  goals        4 of 6 items passed, 0 s
            fail bench_samples_per_cycle/min: 8 (at least 16)
            fail bench_cycles_per_tile: 8 (at most 4)
    SIGNOFF FAIL rast16_misspelt (not signed off)

Synthesis with ``SAMPLES_PER_CYCLE`` = 12 stops at elaboration with the
message of ``rast.v`` (log excerpt in ``tools/logs/size_check.txt``).

Sign-off's own bench build passes warnings on, so an unsupported size there
would build and then fail the locked goals like the misspelt define.

Not run
-------

The simulator's four-state check and the proofs at 16 samples are run with
the first layout (r24 onwards), not here.
