sims-01: scan shift through the placed netlists
===============================================

Sign-off does not trace scan chains, so we flush them ourselves. The bench
``scripts/scan_shift_tb.sv`` holds ``scan_en`` high, clocks at 50 MHz and
drives a 32-bit LFSR sequence into each ``scan_in[i]``, with a different seed
a chain. The chains start unknown, so ``scan_out[i]`` first becomes known
after exactly as many edges as the chain has flops. From then on the bench
compares 256 bits with the sequence sent that many edges earlier, inverted
where the count is odd, because the kit's SDFHx1 has only QN.
``scripts/scan_shift.py`` then holds each measured length to the sum of what
the stitcher printed for every part on the chain (``Scan: chain i holds N
flops``), and the number of SDFH cells in each netlist to that part's total.

``make scan-shift`` (``tools/sims.mk``) runs the slice and the scheduler on
their ``2_place.v`` and the top on its own placed netlist with both
partitions' netlists linked in, so that the top's four chains pass through
all five partitions. The top's placement writes no netlist, so the rule
writes one from ``build/fas_top/2_place.odb``. The simulator runs the
netlists from X with the kit's cell models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` and ``-nospecify``. The kit
has Verilog for its RVT cells only, and the netlists also use LVT and SLVT
cells, so run-time copies with the name suffix changed stand in for those.
The macros use the models in ``rtl/macros``.

Results
-------

All twelve chains shifted with the stitched length and the expected
inversion, with no wrong or unknown bit. The whole target took 11 s, of
which 6 s was the top.

==========  =====  ========  =======  =========  ==========
Level       Chain  Stitched  Shifted  Inverting  Wrong bits
==========  =====  ========  =======  =========  ==========
fas_slice   0      1873      1873     yes        0
fas_slice   1      1873      1873     yes        0
fas_slice   2      1873      1873     yes        0
fas_slice   3      1872      1872     no         0
fas_sched   0      831       831      yes        0
fas_sched   1      830       830      no         0
fas_sched   2      831       831      yes        0
fas_sched   3      830       830      no         0
fas_top     0      9359      9359     yes        0
fas_top     1      9357      9357     yes        0
fas_top     2      9358      9358     no         0
fas_top     3      9353      9353     yes        0
==========  =====  ========  =======  =========  ==========

The top's chain 0, for example, is 4 x 1873 slice flops, 831 in the
scheduler and 1036 of the top's own, 9359 in all, an odd count, so it
inverts. The clock gates of the slice pass the clock in shift because their
test enable is ``scan_en``. Zero-delay simulation showed no race between the
gated and ungated flops.

Check seen failing
------------------

In a scratch copy of the scheduler's netlist, the SI pin of
``g_bank[1].u_bank.write_mask[40]`` was moved from the QN net of the flop
before it to that flop's own SI net, so that chain 3 skips one flop::

    make -f tools/sims.mk scan-shift-fas_sched SCAN_NETLIST_fas_sched=.../broken/fas_sched.v

    chain  stitched  shifted  inverting  checked  mismatches  unknown
        3       830      829        yes      256           0        0
    chain 3: 829 flops shifted, 830 stitched
    fas_sched: scan shift FAIL

The bench reads the inversion from the length it measures, so a skipped
flop shows as a length that differs from the stitcher's, not as wrong bits.
A chain that never delivers a known bit ends with length 0 and fails as
open.

Not checked
-----------

Only shift is simulated, with zero delays, so hold on the shift paths and
the ``scan_en`` tree are left to timing. Capture and ATPG patterns are not
run. The LVT and SLVT models are the RVT ones renamed, which assumes the
three libraries have the same functions.
