r25: rast16 first full pass
===========================

The first full pass of ``rast16`` at commit 8e85c32, on the outline that the
outline script derived from the netlist (r24): ``make LEVEL=rast16
signoff``, which runs synthesis, the flow at six threads to GDS, the whole
``signoff run signoff/rast16.toml`` and every own check in the derivative's
form.

The machine that ran it was replaced before this record was written, and its
build folder and logs went with it. What stands here was read from the
sign-off log and the flow's logs at the time:

- Sign-off: ``SIGNOFF FAIL``, 29 checks passed (``drc``, ``lvs``,
  ``slack``, ``ir``, ``faults`` 10 of 10 and ``goals`` 6 of 6 among them)
  and one failed: ``record``, because ``runs/signoff.csv`` had no row for
  ``rast16`` yet. Sign-off's figures included a cell area of 10,212 um2 and
  33.413 mW at TT.
- Flow: the recovery stage ended with the router at +19.2 ps of setup and
  +5.1 ps of hold; the clock tree at 210 to 276 ps of latency, 65 ps of
  skew.
- Own checks: scan shift through all 16 chains (11,909 flops), the drain run
  on the final netlist and both proofs passed. ``make report-figures``
  stopped because it found no sign-off extraction newer than the final
  database, and ``make check-own-goals`` failed because the derivative had
  no own-goals file yet.
- ``tests/cases/rast16_abstract.tsv`` was written from this pass's final DEF
  (``make LEVEL=rast16 abstract-table``, sha256 e27f6954...), as the
  reference of the derivative's abstract check.

The outline was then frozen in ``flow/rast16.mk`` at the figures that the
script had derived (commit 4b1fd6f), and the pass was run again on the new
machine from that commit (r27). Its final DEF has the same sha256,
e27f6954..., as this pass's, so the freeze did not move the layout, and r27's
figures are this pass's. The report-figures stop did not come back in r27,
where the same command found the extraction newer than the database; its
cause on the old machine was not found.
