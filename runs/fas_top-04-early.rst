fas_top-04: early sign-off of the top's constraints
====================================================

signoff run --early was run on the placed DEF of fas_top-03 with both modes
and the slice and scheduler views as macros, from a configuration made for
the run. The first run failed the sdc check::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11] and 1246 more: no [[timing.port]] gives input_ns
    fail output_delay/shift: ahb_hrdata[0], ahb_hrdata[10], ahb_hrdata[11] and 2635 more: no [[timing.port]] gives output_ns

The locked limits give budgets to the scan ports in shift mode only and to
the functional ports in functional mode only. A port delay in any other mode
needs an entry of the project's own. With entries for the scan ports in
functional mode and for the functional ports in shift mode, the check then
refused a budget of 0 ps ("max above 0"), which the functional constraints
gave the scan ports. They now take 100 ps.

=======================================  ================  =================
Check                                    first run         last run
=======================================  ================  =================
lock                                     pass              pass
placement (taps)                         pass              pass
exceptions                               pass (3 of 3)     pass (3 of 3)
constrained                              pass (19 of 19)   pass (19 of 19)
sdc                                      fail (18 of 22)   pass (22 of 22)
=======================================  ================  =================

The last run ended SIGNOFF PARTIAL, the best verdict of an early run. It
rests on a scheduler view made of its budgets. The project's configuration
of the top needs these port entries, beside the locked ones:

.. code-block:: toml

    [[timing.port]]
    name = "scan*"
    modes = ["func"]
    input_ns = [0.0, 0.1]
    output_ns = [0.0, 0.1]

    [[timing.port]]
    name = "host*"
    modes = ["shift"]
    input_ns = [0.0, 5.0]
    output_ns = [0.0, 5.0]

    [[timing.port]]
    name = "plane*"
    modes = ["shift"]
    output_ns = [0.0, 5.0]

    [[timing.port]]
    name = "credit*"
    modes = ["shift"]
    input_ns = [0.0, 5.0]
    output_ns = [0.0, 5.0]

    [[timing.port]]
    name = "ahb*"
    modes = ["shift"]
    input_ns = [0.0, 5.0]
    output_ns = [0.0, 5.0]
