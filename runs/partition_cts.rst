Partition clock tree: clock-gate enables and SRAM clocks
========================================================

Runs: ``make build/partition/6_grt.odb THREADS=8`` on the placed partition of
``partition_place`` (RTL of ``9655514`` with 14 and then 15 scan chains), flow
uncommitted. Slow corner for setup, fast corner for hold, clock propagated, port
delays from the mean register arrival.

First tree
----------

The first tree (flow of ``aa9839d``, before the SRAM clock fix) missed setup by
72 ps after repair, with 2,013 endpoints failing before it::

    0* | ... | -114.331 | -6596.4 | -41143.3 | 2013 | g_lane\[0\].u_port/_1369_/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst paths all end on a clock-gate enable. The tree builder puts each gate
at the depth that balances the registers behind it, so the gate's own clock pin
arrives 100 to 150 ps before its registers and before the registers that launch
its enable. In the worst case the launching register sat at 459 ps and the gate
at 232 ps, so an 870 ps enable cone got 770 ps. Of the 239 gates, 113 missed.
Each gate was then listed with its enable slack, its clock arrival and the worst
setup slack of the paths that its registers launch. The lane-port and
write-buffer gates had 500 to 650 ps to spare on those paths, the broadcast and
parameter input gates only 45 to 130 ps.

Fix
---

After the tree, every gate whose enable misses is moved to a later net of the
same tree within 40 um, by what the enable needs plus 20 ps, but never by more
than its registers' launch slack less 30 ps. No cell is added. Two passes are
made, because moving one gate changes the launch times of the next. The SRAM
clock pins are hung on register leaves only: a net that feeds clock gates no
longer counts as a leaf, which had put three of the four table SRAMs about
150 ps ahead of their registers.

Tried first on the old tree, the moves left 25 gates failing instead of 113
and halved the total negative slack before repair (-41.1 ns to -21.1 ns).

==========================  ==============  ==============  ==============
figure, before repair       first tree      moved gates,    moved gates,
                                            14 chains       15 chains
==========================  ==============  ==============  ==============
gates moved                 0               123 + 7         130 + 3
worst setup slack           -114.3 ps       -106.6 ps       -184.9 ps
total negative slack        -41.1 ns        -15.9 ns        -27.0 ns
failing endpoints           2,013           708             646
==========================  ==============  ==============  ==============

==========================  ==============  ==============  ==============
after setup repair          first tree      moved gates,    moved gates,
                                            14 chains       15 chains
==========================  ==============  ==============  ==============
worst setup slack           -71.8 ps        -92.0 ps        -108.5 ps
total negative slack        -9,454 ps       -1,263 ps       -1,426 ps
failing endpoints           1,204           49              39
==========================  ==============  ==============  ==============

After hold repair the first tree stood at -72.5 ps (total -11,040 ps), the
third at -108.6 ps (total -1,871 ps).

The run with 14 chains stopped after setup repair, because its stage script
was edited while it ran (OpenROAD reads the script as it goes). Its figures are
from the log.

Gate moves and the port budgets
-------------------------------

The run with unlimited moves ended worse at its worst path::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: g_bank[0].u_bank/lane_rd_valid_reg
                      529.9  529.9   clock network delay (propagated)
                      720.0 1249.9 ^ input external delay
                      419.5 1419.5   clock network delay (propagated)
                             -108.6   slack (VIOLATED)

The reset port feeds the D logic of ``lane_rd_valid`` and ``lane_wr_ready`` at
the south edge directly, against the north edge's 720 ps budget. Port budgets
count from the mean register arrival, and the 133 moved gates took that mean
from about 390 ps to 499 ps (registers at 389 to 640 ps), while the registers
at the ports stayed near 420 ps. Every input path lost about 100 ps, and the
port registers stood about 80 ps from the mean, against the 5% that sign-off
allows there.

The moves now take the worst gates first, give each the least shift that
brings its full gain, and stop once the mean has moved by 20 ps. On the first
tree this moved 58 gates and left the total negative slack at -24.4 ns before
repair. On the placement of ``ca5eb17`` (15 chains):

==========================  ==============  ==============
figure                      unlimited       mean limited
                            (old outline)   to 20 ps
==========================  ==============  ==============
gates moved                 133             61
before repair, WNS          -184.9 ps       -90.8 ps
before repair, TNS          -27.0 ns        -33.5 ns
after setup repair, WNS     -108.5 ps       -73.9 ps
after setup repair, TNS     -1,426 ps       -1,049 ps
failing endpoints           39              57
hold endpoints to repair    3,995           3,334
hold buffers                3,218           3,282
after hold repair, WNS      -108.6 ps       -73.8 ps
after hold repair, TNS      -1,871 ps       -1,951 ps
hold (fast), worst          -27.8 ps        -23.0 ps
hold (fast), total          -3,511 ps       -3,311 ps
register latency (slow)     389 to 640 ps,  372 to 618 ps,
                            mean 499        mean 465
cells, utilization          65,320, 58.6%   65,303, 58.7%
==========================  ==============  ==============

With the limit the worst path is a broadcast gate again (-73.8 ps), followed by
the reset paths into ``lane_rd_valid`` (-60 ps).

What is left
------------

The worst paths after repair end on gates that take their enable straight from
an input port: the broadcast payload registers (``requests``) load when the
broadcast valid bit is high, and the parameter registers (``prm_addr_in``,
``prm_data_in``) when ``prm_valid`` is. Synthesis turns each enable into a
clock gate, so a 720 ps input budget meets a gate clocked early, and no
placement or sizing can close them. The registers can load every cycle
instead, since the valid bit travels with them. The reset port's direct paths
into south-edge registers need the registered reset instead.

Scan chains are stitched by location before the tree, so every moved gate puts
skew between neighbours in a chain and costs hold buffers (3,218 on the
unlimited run, +3.2% of cell area). Restitching the chains by clock leaf after
the tree would avoid that.
