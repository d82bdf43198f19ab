Second sign-off pass: the partition's full run, the top on balanced clocks
==========================================================================

Partition
---------

Run: ``signoff run signoff/interleaver_partition.toml --record`` on the routed
partition of ``8a6e04a`` (RTL of ``d777509``), alone on the machine. It ran to
the end in 22 minutes and wrote the partition's rows of ``runs/signoff.csv``.
The verdict is SIGNOFF OPEN: 22 checks pass, and rtl, ir, slack, clocks and
electrical fail under their rows in ``signoff/pending``.

The gate-level fault runs now find every injected partition fault in the
flattened netlists (gatesim 24 of 24), since the macro models match the
prefixed macro names, so that pending row is gone. The mutants pass
(26 of 30, control 19 of 20). Power is 63.1 mW at the workload, 53.3 mW of
it in the macros.

=============  ===============================================================
check          partition result
=============  ===============================================================
slack          -171.4 ps setup at SS (1,443 endpoints), -8.3 ps hold at FF on
               three ``prm_data`` inputs
electrical     7 pins over 0.32 ns at SS, worst 0.347 ns
clocks         port-register skew 185 ps at SS against 50 ps (13 of 873 port
               registers), clock slew 26 ps
ir             1.08% on VDD at an SRAM clock buffer, 1.05% on VSS at a bank
               SRAM, against the partition's 1% share
rtl            every output and 5,964 of 5,972 register next states proved;
               64 random runs differ in the lane ports' ``res_bank`` from the
               first cycle and in ``input_bank`` from the third
=============  ===============================================================

The drop sits where the bank SRAMs and their clock buffers draw current under
the M5 straps of the south band. The port skew comes from the write-buffer
slot registers behind clock gates, which the tree builder balances coarsely
(least 413.6 ps, mean 474.9 ps, most 661.6 ps in the flow's report).

Top
---

Two runs of ``signoff run signoff/interleaver_top.toml --record``, each on a
top of ``runs/top_balanced.rst``: the first on the first run (flow of
``aebede1``), the second on the run from global route with the slew margin.
The first reported gatesim and rtl as failed only because their pending rows
no longer had a miss under them: the gate-level fault runs now pass at the
top, and so does the rtl check on the netlist synthesized with the RTL's state
encoding. Those rows were removed. A third run was killed by the kernel for
lack of memory while the flat timing sessions and two sta probes ran beside
it, and it was repeated with those stopped. The second run took
32 minutes and ends SIGNOFF OPEN: 23 checks pass, and power, ir,
slack, clocks, electrical and levels are open under their rows. Its DRC ran on
255 of the die's 1,272 windows.

==============  ========================  ==========================  ==========================
check           ``runs/signoff_first``    first balanced run          second balanced run
==============  ========================  ==========================  ==========================
slack           -448 ps setup, -43 ps     -256 ps setup (639),        -261 ps setup (641),
                hold                      -21 ps hold (30)            -17 ps hold (32)
clocks          port skew 176 ps, clock   port skew 79 ps (52 of      port skew 82 ps (31 of
                slew 153 ps               99), clock slew 80 ps       99), clock slew 83 ps
electrical      101 pins, worst 0.770 ns  93 pins, worst 0.415 ns     1 pin, 0.3225 ns
rtl             244 registers differ      pass                        pass
gatesim         no fault injected         pass                        pass
power, ir       stop on the locked macro  the same                    the same; own check
                power                                                 279.9 mW, 1.06% VDD,
                                                                      1.08% VSS against 2%
levels          no partition run          partition run OPEN          partition run OPEN
drc             pass                      pass                        pass
==============  ========================  ==========================  ==========================

The slew misses moved from the constant parameter-address bits, which now get
a tie cell at each partition pin, to the write broadcast, and the global-route
repair to a 30% margin then removed all but one. Each bit of the broadcast
leaves a spine inverter and runs to all four partitions on one net.

Flat timing
-----------

``checks/flat_timing.py`` reads both routed netlists and every SPEF (the
partition's under each instance) in sta, one mode and corner a session. Every
loaded net was annotated. On the second top run (global route with the slew
margin) it fails:

======  ======  ==========  =========
mode    corner  setup (ps)  hold (ps)
======  ======  ==========  =========
func    slow    -340.6      -39.5
func    fast    +55.3       -38.5
mbist   slow    not run
mbist   fast    not run
shift   slow    +4,361.4    +26.0
shift   fast    +4,849.7    -24.8
======  ======  ==========  =========

The mbist sessions were stopped to leave memory for the sign-off run. On the
first top run mbist gave exactly the func figures. On the first top run the
check read -383.3 ps setup and -45.7 ps hold. The worst flat
setup path runs from the spine's broadcast register into a partition's request
register, through the partition's input hold buffer::

    1030.2 1030.2   clock network delay (propagated)
     111.8 1141.9 ^ u_spine/bcast[314]_reg/QN (SDFHx1_ASAP7_75t_R)
      38.6 1252.9 v place8364/Y (BUFx5_ASAP7_75t_L)      101.7 fF, slew 75.9 ps
     379.3 1632.2 v u_partition0/hold10393/A (HB4xp67)    slew 1132.6 ps
     461.6 2093.8 v u_partition0/hold10393/Y (HB4xp67_ASAP7_75t_R)
     858.7 1858.7   clock network delay (propagated)
            -340.6   slack (VIOLATED)

The broadcast net from the spine reaches three partitions with 101.7 fF and
arrives at partition 0 with 1.13 ns of slew, so its input hold buffer takes
462 ps instead of the 115 ps of the partition alone. Neither the top's
electrical check nor the flow's repair sees this slew, because the partition's
Liberty views give its input pins no max_transition and the constraints set
none. A max transition in the top's flow constraints, so that repair buffers
these nets, is the next fix. The hold misses are at input ports
(``lane_wr_valid`` into a partition's lane port, ``cfg_out_ready`` into the
status packet register). The first attempt of this check stopped on a port
object in its own annotation count, fixed in ``aebede1``.
