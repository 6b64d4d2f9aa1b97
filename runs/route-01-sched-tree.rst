route-01: scheduler clock tree, register files on the register tree
====================================================================

The first clock tree of the scheduler was built on the placement of
partitions-04 with the new stage ``cts``. The ten register file clock pins
(``wclk`` and ``rclk`` of five macros) are taken off ``clk`` before the tree
is built, so that the tree builder does not give them a tree of their own,
and are put back on the register tree afterwards. Clock wires are estimated
on M5, and the tree was balanced to 25 ps. The tree itself came out well
inside the budget of 200 ps at SS::

    [INFO CTS-0901]  Latency 142.9 - 153.6 ps, skew 10.8 ps, largest slew at a register 38.1 ps

Where the macro pins go back
----------------------------

The first try hung each macro pin on the leaf net whose buffer was nearest.
A macro clock pin loads 25 fF, as much as some 40 flops, and two credit
macros shared one leaf, so that leaf got four of them. The macros were then
clocked some 60 ps after the flops, every write into them missed hold by up
to 85 ps at SS, and hold repair put in 2,585 buffers::

    126.4 source latency g_bank[1].u_bank.write_data[52]$_DFF_P_/CLK ^
   -211.0 target latency g_bank[1].u_bank.u_sram.u_macro/wclk ^
    -85.3 hold skew

Each macro pin now gets a leaf buffer of its own beside the pin, fed from
the net that feeds the nearest leaf buffer, so the pin sits at the depth of
the flops. With a BUFx4 there the pin still arrived at 197 ps, because the
BUFx4 takes 85 ps to drive 25 fF at SS. A BUFx12f brings it inside the
flops' range.

==============================  ===================  ==============  ============
Macro pins on                   Latest arrival, SS   Hold buffers    Hold area
==============================  ===================  ==============  ============
nearest leaf net                211 ps (macro)       2,585           7.6%
own BUFx4 leaf                  197 ps (macro)       2,430           7.4%
own BUFx12f leaf                173 ps (a flop)      1,687           5.2%
==============================  ===================  ==============  ============

Arrivals are with the 5% derates, at the estimate after the tree. Hold
area is the share of the cell area, macros left out.

What the hold buffers are for
-----------------------------

Of the 937 ends that missed hold before repair, 651 are register file
inputs. The register files ask for 50 ps of hold at every corner, and a
write data flop gives some 40 ps of clock-to-output at FF, so most inputs
need one or two buffers even with the macro clocked with the flops. The
rest are flops behind input ports. Their budget has a minimum of 30 ps
against the mean clock arrival, but these flops are clocked up to 20 ps
after the mean, and the flop's own hold time and the 8 ps of uncertainty
come on top::

    g_desc[3].u_queue.arrival_data[17]$_DFF_P_/D   185.0  165.6  -19.4 (VIOLATED)

So the claim that a partition needs no hold buffers on its inputs does not
hold. The buffers are few (about 140 ends) and are left in.

Routing
-------

In a scratch run this tree went through global routing (no overflow) and
detailed routing with no violation. The scheduler RTL had changed since
partitions-04, so the later runs start again from synthesis.

Not checked
-----------

Insertion and skew after routing, and timing with extracted parasitics,
come from route-03.
