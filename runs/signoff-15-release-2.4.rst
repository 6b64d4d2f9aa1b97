signoff-15: release run of 2.4
==============================

The release run of 2.4 was made from a clean clone of 99d94b8 with an empty
build folder, in 50.5 minutes, beside a CI run on another clone::

    make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

::

    SIGNOFF PASS fas_slice-fix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched-credit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top-credit: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed at every level against ``runs/signoff.csv`` of
signoff-14. Every one of our own steps passed (scan shift, reset
simulation, flat timing and its clock check, latency windows, hand-off
checks, spare and version checks at 0x04, design targets, clock report),
and ``make handoff`` wrote and checked the hand-off folder (version cells
17 of 17). Every sign-off figure of the three levels and every line of the
flat clock check equal signoff-14's, and the routed DEF, GDS and SPEF of
the scheduler and the top, and the slice's DEF and GDS, are byte for byte
those of signoff-14's build. Release 2.4 is signed off.
