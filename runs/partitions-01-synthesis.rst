partitions-01: first synthesis of the slice and the scheduler
=============================================================

Both partitions were synthesized from their first RTL with ``tools/synth.tcl``
at the slow corner, with LVT, RVT and SLVT cells, registers kept by name and
polarity, and no ``DFFHQx4`` (it has no scan twin). The slice ran at its
default ``CONTEXTS`` of 24 and ``SLOT_RESERVE`` of 8.

==========  ======  =========  ==================  ==============================
Level       Cells   Registers  Area, um2 (macros)  Estimate of synthesis
==========  ======  =========  ==================  ==============================
fas_slice   19,382  6,790      8,685 (5,618)       clock met with 3 ps to spare
fas_sched   14,663  3,115      3,328 (1,358)       clock met with 6 ps to spare
==========  ======  =========  ==================  ==============================

Both levels come in below the planned sizes (20,000 and 19,000 cells), and
well below the locked limits of 40,000 and 38,000.

Contexts
--------

We synthesized the slice at three values of ``CONTEXTS`` to find the one
nearest 20,000 cells. Each context costs about 217 cells, so 24, the largest
value the interface allows, comes nearest::

    CONTEXTS 16: 17,645 cells, 6,335 registers
    CONTEXTS 20: 18,485 cells, 6,556 registers
    CONTEXTS 24: 19,382 cells, 6,790 registers

The RTL then moved ``SLOT_RESERVE`` to 16, so that the context table builds
``OPEN_LIMIT = min(CONTEXTS, 16)`` entries. With that RTL every value from 16
to 24 gives the same netlist, 20,124 cells and 7,491 registers (run
partitions-02), because the entries above 16 are never built. The choice of
``CONTEXTS`` no longer moves the cell count, and 16 states what is built.

Vt mix
------

Synthesis takes the flops from RVT in both levels, whatever order the
libraries are read in, because the three flavours have the same area and RVT
leaks less. SLVT stays far under the specification's 35%: 0.3% of the slice
and 17% of the scheduler at this synthesis.
