Harzburgite-SFC microarchitecture
=================================

This document describes how the RTL implements the specification: the units,
the signals between them and the pipeline stage of every step. Cycle D is the
cycle in which a pixel leaves the delay's word register (see the
specification).

Units
-----

===================  =======================================================
module               function
===================  =======================================================
``sfc``              top: ports, resets, clock gates, unit instances
``sfc_unpack``       port register, beat decode, tile, row and column
                     tracking, contexts, global page, descriptor FIFO,
                     configuration reads, ``s_axis_tready``
``sfc_band``         16-row band of disparity t+1 in four banks of four
                     macros, word assembly, writes and reads
``sfc_delay``        8-row delay of disparity t and flow, skid buffer, row
                     read scheduler (S_r), word and pixel select
``sfc_gather``       endpoint, band and tile tests, bank addresses,
                     neighbour select, bilinear interpolation
``sfc_check``        reject reason in its fixed priority
``sfc_recip``        reciprocal of a disparity (two instances)
``sfc_triangulate``  X, Y and Z at both frames and the motion
``sfc_pack``         result beats, response FIFO, descriptor release
``sfc_thermal``      sensor scheduler, both handshakes, safety outputs
``sfc_band_ram``     wrapper of ``fakeregfile_128x64``
``sfc_delay_ram``    wrapper of ``fakeram_256x128``
``sfc_clock_gate``   wrapper of the ICG cell with test enable
``sfc_sync``         two-flop synchroniser
``sfc_reset_sync``   reset synchroniser and its two release flops
===================  =======================================================

Pipeline
--------

======  =====================================================================
cycle   step
======  =====================================================================
D       pixel in the delay's word register
D+1     pixel selected from the word, column and row attached
D+2     endpoint, band and tile tests, bank and macro addresses registered
D+3     band macros read (address sampled at this edge)
D+4     each bank's pixel selected from its word, registered beside the bank
D+5     the four neighbours registered at the interpolator
D+6     weights and partial products
D+7     interpolated disparity; gathered bundle to the back end
D+8     reject reason; both reciprocals start
D+14    both reciprocals done
D+22    motion saturated
D+23    output register
======  =====================================================================

Front end to back end
---------------------

The gathered bundle is registered in cycle D+7 by ``sfc_gather``.

==================  =====  ====================================================
signal              width  meaning
==================  =====  ====================================================
gather_valid        1      a pixel is present
gather_desc         2      descriptor index
gather_first        1      first pixel of the tile
gather_last         1      last pixel of the tile
gather_row_end      1      last pixel of its row
gather_x            9      column
gather_y            12     row
gather_disp_t       16     disparity at t
gather_flow_u       14     flow u
gather_flow_v       10     flow v
gather_flow_ok      1      flag
gather_disp_ok      1      flag
gather_disp_e       16     interpolated disparity at the endpoint
gather_n00 .. n11   16     the four neighbours (copies where the weight is 0)
gather_use_col1     1      fx is not 0
gather_use_row1     1      fy is not 0
gather_out_of_band  1      band test failed
gather_out_of_tile  1      tile test failed
==================  =====  ====================================================

The descriptor FIFO of ``sfc_unpack`` exports all four entries as flat
buses, entry k in bits [k*N +: N]: ``desc_context`` (4 bits), ``desc_cx`` and
``desc_cy`` (18), ``desc_baseline_x`` and ``desc_baseline_y`` (16),
``desc_focal_baseline`` (24), ``desc_disp_change_max`` and
``desc_edge_threshold`` (16). An entry is stable from the first beat of its
tile until ``desc_release``, a one-cycle pulse from ``sfc_pack`` when the
tile's last pixel is in the output register.

Configuration reads: ``sfc_unpack`` pushes each response with
``resp_push``, ``resp_data`` (64) and ``resp_dest`` (4). It keeps a credit
count of 16, taken when a read beat is accepted and returned by ``resp_pop``,
a pulse from ``sfc_pack`` when a response is in the output register.

Global page to ``sfc_thermal``: ``sensor_enable``, ``sensor_interval`` (8)
and ``sensor_control_write`` (a pulse when SENSOR_CONTROL is written), and
``overtemp_threshold`` (10). Back from it: ``temp_code`` (10),
``temp_valid`` and ``temp_overtemp``, the values of the safety outputs.

Resets
------

``sfc_reset_sync`` gives an active-high reset, ``core_reset`` on ``clk`` and
``sensor_reset`` on ``sensor_clk``, whose both edges are synchronous to their
clock. Every control and valid register resets synchronously from it.
``sfc_thermal`` takes both resets and synchronises ``sensor_reset`` into
``clk`` itself with ``sfc_sync``, as ``sensor_reset_seen``.
