Partition global route: overflow at the north edge
===================================================

Run: ``make build/partition/6_grt.odb THREADS=8`` on the clock tree of
``partition_cts`` (15 chains, gate moves without a limit on the mean), flow
uncommitted, before the floorplan change of ``ca5eb17``.

The router gave up after its 30 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              519450        300942           57.93%             0 /  0 /  0
    M5              498829        157441           31.56%             0 /  1 / 16
    Total          1991429        746960           37.51%             0 /  1 / 16
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
    [ERROR GRT-0116] Global routing finished with congestion.

All 16 overflowing tracks are on M5 in four gcells at the north edge
(x 49.6 to 54.7 um, y 166.4 to 167.0 um), right over the table SRAM of lane 1,
and every net in them is a broadcast bit. The pin placer spreads the shared
north pins over the whole edge, so pins land over the SRAMs. There M3 and M4 are
blocked by the macro, and each such bit drops to M5 and runs along the core
margin to a logic column. The rest of the partition is far from full (M2 49%,
M3 58%, M4 31%).

Fix in the stage script: M5 keeps 5% of its tracks for the detailed router
instead of 15%, since it is the only vertical layer over the SRAM bands. The
cause itself is the pin placement: the shared north pins belong over the logic
columns, not over the table SRAMs, which needs a change of the partition
floorplan and a new placement. The stage now also finishes with overflow, so
that timing can be judged on the routes, and the detailed route refuses to
start while the global route overflows.

Timing was not reported, because the stage stopped at the error before its
repairs. The clock tree under it stood at -108.6 ps (slow, setup) and -27.8 ps
(fast, hold) with 58.6% utilization.

Second global route
-------------------

On the tree of the mean-limited gate moves (placement of ``ca5eb17``) and with
M5 holding back 5%, one track still overflows, in the same place and again on
broadcast bits::

    M5              546285        163849           29.99%             0 /  1 /  1
    Total          2038223        738360           36.23%             0 /  1 /  1
    violation type: Vertical congestion
        srcs: net:bcast[190] net:bcast[202] net:bcast[26] net:bcast[77]
        bbox = (50.1600, 166.4400) - (50.7300, 167.0100)

==========================  ==============  ==============
figure                      first route     second route
==========================  ==============  ==============
M5 held back                15%             5%
overflow (tracks)           16              1
wire length                 550,122 um      544,430 um
setup before repair, WNS    not reported    -67.6 ps
setup before repair, TNS    not reported    -14,413 ps
hold before repair, worst   not reported    -30.0 ps
==========================  ==============  ==============

So the layer setting only hides the cause, and the pins over the table SRAMs
have to move to the logic columns. The repairs that follow the route, and the
detailed route, had not finished when this record was written, so no routed
figure or DRC count exists yet.

