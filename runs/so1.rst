Sign-off run 1: the first whole run
===================================

The first whole ``signoff run`` ran on the route 5 layout, rebuilt by
``make signoff`` in ``build/sfc``. Apart from rows of ``signoff/pending`` that
no longer failed, it found three real faults::

    fail output_setup/shift/SS: -2.4223 ns (at least 0), rst_n to s_axis_tready
    fail slew/func/SS: 42 pins over; worst u_triangulate.d14_focal_baseline[21]$_DFF_P_/SE 0.4432 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: s_axis_tlast,
      s_axis_tuser[0], s_axis_tuser[1], sensor_rst_n

In shift mode ``test_mode`` bypasses the reset synchronisers, so ``rst_n``
reached ``s_axis_tready`` through logic, bounded by the 1 ns maximum delay
against the 3 ns output budget. The tester holds both resets inactive while it
shifts, so the shift constraints now hold them at 1 by case analysis. The
scan enable net is constant in both modes, so repair left its leaves alone,
and groups of 24 loads were too slow once placement had moved the flops: the
tree now groups at most 16 loads. Four input ports reached logic without a
buffer, so placement now buffers every port. Setup in the functional mode
was +30.4 ps at the slow corner and hold +6.4 ps at the fast corner, IR drop
1.665%, LVS, DRC (on the stock rules' terms), routing, power, equivalence,
gate-level simulation, coverage and mutants passed. The routed block filled
58.6% of its core, so the core is now sized from 1.37 times the netlist's cell
area.

==========================  ===========  ===========
item                        run 1        run 2
==========================  ===========  ===========
shift setup, slow corner    -2,422 ps    met
scan enable pins over slew  42           2
unbuffered ports            4            0
utilisation                 58.6%        55.8%
==========================  ===========  ===========
