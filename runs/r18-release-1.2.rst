r18: release 1.2 from a clean checkout
======================================

A clean clone of commit babfee9 was built in an empty folder by
``make signoff`` (47 min 25 s), with ``signoff run signoff/rast.toml
--release --out build/signoff-release`` started beside it once the GDS
existed (35 min 47 s). The final DEF of the clean build equals that of r17e
byte for byte, so the flow repeats exactly at its six threads.

Results::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    (--release) SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks of ``make signoff`` passed (four-state checks on RTL and
netlist, design targets, clock metrics at both corners with the seven new
flops on ungated leaves, the abstract against release 1.0, the scan shift
through 16 chains, the drain run on the final netlist, both proofs) except
the own goal on the SLVT share::

    FAIL  slvt_share_pct  6.05 (max 5)
    own goals: FAIL (1 missed)

so ``make signoff`` exited non-zero. The miss stands in ``signoff/pending``.
The figures equal those of r17e (see r17 and the README).

Not run
-------

- ``make views`` was not run on this build, so the hand-off views of
  release 1.2 were not built or checked.
- CI was last run at commit 61de00a (fresh clone, empty HOME, passed in
  9 min 51 s). Later commits change the recovery's hold margin, the echo of
  one recipe, the records and documents.

Release 1.1's pending proof, tried again
----------------------------------------

Sign-off's equivalence check of release 1.1 (commit 49de671, its own
configuration, on the r15 build) was run again with the installed sign-off
1.6d (18 min 2 s). It leaves the same five registers undecided, so that row
of release 1.1's pending list stands.
