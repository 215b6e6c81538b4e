r19: release 1.2 hand-off views from a clean checkout
=====================================================

A clean clone of commit babfee9 (release 1.2) was built in an empty folder
with no lock beside it, so that only the limits committed with release 1.2
judge it, by ``make views`` alone: synthesis, the flow to GDS, the scan
shift through every chain, sign-off's extraction of the final layout
(``signoff run --only parasitics``) and the views with their check. The
whole command took 11 min 39 s and ended with::

    scan_shift: PASS (16 chains, 11430 flops)
    views: 554 signal pins in the abstract
    views: abstract 203.526 x 137.160 um, die 203.526 x 137.160 um
    views: rast_ss.lib holds 4 scan_en arcs
    views: ss interpolation bound 3.23 ps against a tolerance of 5.0 ps
    views: ff interpolation bound 2.14 ps against a tolerance of 5.0 ps
    views: 16 scan chains described
    views: PASS

The views are GDS, LEF, the netlist, Liberty at SS and FF (each written in
a session with only its own corner loaded, from constraints without the
driving cell), SPEF at SS, TT and FF, the SDC of both modes and the scan
description. The port timing of each model agreed with the flat timing of
the routed block within 0.6 ps at every port, in both modes and at both
corners.

This build also gave the layout that the baseline of release 2.0 times
(r20). Its final DEF could not be compared with that of r18, whose build
folder was on a machine that has since been replaced. The flow repeats
exactly at its six threads (r18 against r17e), so it is taken to be the
same layout, but that was not checked here.

Not run
-------

``make signoff`` was not run on this build. Release 1.2's sign-off is r18.
