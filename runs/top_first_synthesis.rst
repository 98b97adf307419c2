Top first synthesis
===================

The top ``zcull`` was synthesized with each ``zcull_tile`` as a black box timed by the tile's
slow view from its final layout (``build/zcull_tile/views/zcull_tile_slow.lib``), and the 32
SRAMs by the run-time copy of their Liberty. Constraints were ``constraints/zcull/flow.sdc``.

Size
----

The netlist has 71,662 cells: 8 tiles, 32 SRAMs and 71,622 standard cells, against the plan's
30,000. The size check allows 1.5 times the configured 60,000, so it passes, but the plan's
figure is exceeded 2.4 times.

=================================  =======  ============================================
group                              cells    origin
=================================  =======  ============================================
flip-flops                         19,905   19,256 in the eight record paths
inverters                          19,828   one behind most flops, see below
other logic                        31,889
=================================  =======  ============================================

Each record path holds about 2,400 flops: the quad buffer (593), the port register and skid of
the block (367), three 256-bit record registers (record, update, written), a second and third
copy of the block's 182 bits (``read_block`` and the ``blk_*`` registers) and 192 counter bits.
ASAP7's flops have only QN, and synthesis keeps each register's polarity, so a flop whose
output feeds a port, an SRAM or another register directly gets an inverter. In the tile, whose flops mostly feed logic, that costs 3,325 inverters for
6,580 flops; in the top, 19,828 for 19,905.

Timing
------

The clock is missed by 248 ps by synthesis's own estimate (worst slack -429 ps with ideal
clocks), so synthesis relaxed the whole clock and the netlist is not yet a fair measure of
the top. The worst groups, each in all eight record paths:

==============================================  =======  ===========================================
endpoint, from                                  slack    RTL
==============================================  =======  ===========================================
``u_quads.stored``, from ``sc_ready``           -429 ps  ``quad_buffer``: ``sc_ready`` (345 ps of
                                                         690 outside) drives the pop through a
                                                         gate of fanout 119, then the count adder
``u_port.head_data``, from                      -426 ps  ``port_input`` and ``record_path``: the
``u_port.head_data``                                     head's position picks its scoreboard bit,
                                                         which gates ``pop`` and the 182-bit load
                                                         enable of the head
``credits``, ``u_port.in_ready``,               -353 ps  ``record_path``: the tile's ``blk_credit``
``in_flight``, from the tiles                            and ``upd_`` outputs into the credit count
                                                         and the scoreboard clear
``u_record_ops.record``, from                   -302 ps  ``record_ops``: the save/restore state
``u_record_ops.state``                                   selects the 256-bit record register
==============================================  =======  ===========================================

The paths out of the tiles start at the tile view's clock-to-output, which holds the tile's own
clock insertion (about 175 ps). With ideal clocks at the top that time is counted in full; once
the top's tree is built and balanced against the tiles it largely cancels, so that group is
overstated here. The other three are the RTL's: ``sc_ready`` and the scoreboard bit each need a
register stage or a smaller fan-out before they steer wide registers.

A second synthesis after further RTL changes (``top_synth_2`` in the table of runs) gave
69,973 cells, 19,441 flops and 18,791 inverters, with the same worst groups (-442 ps at
``u_quads.stored`` from ``sc_ready``).

Not checked
-----------

No layout of the top; the top's floorplan comes later. The netlist was not proved against the
RTL.
