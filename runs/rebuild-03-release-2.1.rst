rebuild-03: releases 2.1, 2.0, 1.1 and 1.0 built and signed off again after 2.2
===============================================================================

Release 2.2 changes files that the older releases also read: the Makefile,
the make includes of the tools, our own checks (which now count a used
spare cell) and flat timing. Each 2.2 change is taken only at 2.2, or where
a check counts used spares, of which the older releases have none. This
run shows that the older releases still build and sign off.

Release 2.1 built byte for byte
-------------------------------

Three clean clones, each beside the checkout with an empty build folder,
built the 2.1 layouts at ``THREADS=8``:

- commit d02235b, release 2.1 as released (``make layout``), whose release
  run signoff-09 gave the layouts of spare-01 byte for byte, which
  signoff-08 signed off;
- commit 0cba461, at 2.2, with ``make signoff RELEASE=2.1``;
- commit 0cba461 with ``make signoff``, the release run of 2.2
  (signoff-11), which builds the 2.1 levels as the base of its ECO.

The ten files below came out the same in all three builds (SHA-256,
``sha256sum`` on each build folder)::

    e818d759dc822ec2afbf6e52ce6cdea5689043234ff8f02bafb00dae5a40befe  fas_slice_spare/6_final.def
    83b82d61f4cdb00bc8b3d2686087cbeb5b0f672a7c3d2aa9448f31cdb3868b82  fas_slice_spare/6_final.spef
    d461ae7580c1d860d76e84a477f561db5c743c4abca887390d65be32859e0415  fas_slice_spare/6_final.gds
    c2c85d2cbda85f129618a8bf9efbf8e8cc79e353921bba4f43f9b69f588e80be  fas_sched_spare/6_final.def
    62c4c6877ab64c83cce2969e1b4941c06f5355485f97d59676fb5e793b5be6a2  fas_sched_spare/6_final.spef
    8ac435e1f23c1f287a0c785cf7aef7f16f332d15d06cf3bc4ec6c3f8309b69d1  fas_sched_spare/6_final.gds
    c0410c9789df91761b529c2554ba608a63edf3384a1ee6783151aa9c61c5099d  fas_top_spare/7_eco.def
    5b9c49217b895a6cfe4048dbf3c1c69abb3842fad9eca1451ffb35b93c643295  fas_top_spare/7_eco.spef
    235fc1c1eb9be6781f7d330ce08158d0e68cfe7f58c6d9f99efa597bec1f6b47  fas_top_spare/7_eco.gds
    494420fb03ff3911b42c5a3085bae5c2110640db1ccce697cfb7b0960229e720  fas_top_spare/7_eco.v

These sums are recorded here so that a later build can be compared without
a build of d02235b beside it. A fourth clean clone, of commit ff2e8e0 (which
changes only a case of ``tests/cases`` after 0cba461), built ``make layout
THREADS=8`` at 2.2 in a later session on a machine laid out anew, in 18
minutes; ``sha256sum -c`` on these ten sums and on the five sums of the 2.2
top in run signoff-11 gave OK for all fifteen files.

Release 2.1 signed off again
----------------------------

On the build of commit 0cba461 with ``RELEASE=2.1`` above, the release's
sign-off ran as released, from 05:58 to 08:07 beside the release run of 2.2
(signoff-11)::

    make signoff RELEASE=2.1 THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release

It gave::

    SIGNOFF PASS fas_slice-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top-spare: 31 passed; not applicable: antenna, rebuilt, faults

and every one of our own scripts of release 2.1 passed (twelve steps), the
top's deck check taking 5,489 s. ``lock`` and ``record`` passed at every
level. Release 2.1 is thus signed off again on a build of the 2.2 commit.
The build folder of this run was on the machine's cache and did not outlast
the session that made it; the verdicts above were read from its summary
before it was lost.

The frozen item tried again
---------------------------

On the build of ff2e8e0 above, the 2.2 top's frozen check ran alone with
the sign-off command's version 1.6d::

    signoff run signoff/fas_top_status.toml --only frozen --out OUT -j 4

and gave, as in signoff-11::

    OPEN  frozen       14 of 15 items passed, 125 s
            fail layer/M1: 32 changes: _00107_ (VIA12 new at 221.157 92.655), _00289_ (VIA12 new at
              222.291 103.905), ... and 27 more [open: tool: ...]
            note: clock_tree: frozen.except allows 1 changes

A run of one check reads a pending row as open; the release run reads the
same item as a failure (signoff-11). The row stays in ``signoff/pending``.

Releases 2.0, 1.1 and 1.0 signed off again
------------------------------------------

Clean clones of ff2e8e0, each with an empty build folder, ran the older
releases' sign-off from synthesis on::

    make signoff RELEASE=2.0 THREADS=8 SIGNOFF_THREADS=4
    make signoff RELEASE=1.0 THREADS=8 SIGNOFF_THREADS=4
    make signoff RELEASE=1.1 THREADS=8 SIGNOFF_THREADS=4

the first two side by side from 12:10, the third from 12:43, beside them.
Release 2.0 ended at 13:46 (96 minutes, the top's deck check 4,150 s),
1.0 at 13:56 (106 minutes, 4,732 s) and 1.1 at 14:25 (102 minutes,
4,648 s)::

    SIGNOFF PASS fas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top-narrow: 31 passed; not applicable: antenna, rebuilt, faults

    SIGNOFF PASS fas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top: 31 passed; not applicable: antenna, rebuilt, faults

    SIGNOFF PASS fas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top-counters: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` passed at every level of all three (19 figures at the
partitions and 20 at the tops within 2% of ``runs/signoff.csv``), and each
release's own scripts all passed: the scan shift on the routed netlists,
the reset simulation, flat timing, the flat clock check, the latency
window, the hand-off check, the design targets and the clock report, and at
1.1 the equivalence of the counters ECO.

Not run
-------

``make cases`` was not run on these builds: the session ended its runs
before the older levels could be joined to a 2.2 build for it. The last
record of every case run together is cases-02 at 2.1. Of the 2.2 cases
(DEF splice, GDS XOR, scan chains, status equivalence), only the status
equivalence case's faults are quoted in a record (status-01); the GDS XOR
case, changed in ff2e8e0 to expect eleven layers, has not been run since
that change. This is listed as open in the README.
