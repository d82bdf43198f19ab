Top with the spine's queues and arbiter on one clock tap
========================================================

Runs: ``make final-top`` at eight threads from the clock-tree stage, on the
placement of ``runs/top_skid.rst`` (RTL of ``9f723b9``), over the partition of
record. Build folders ``/var/cache/ilv-tap`` (ECO from the clock regrouping)
and ``/var/cache/ilv-tapB`` (ECO from the route).

On ``runs/top_skid.rst`` the worst paths ran between spine queues that hung
from two different top taps, and paid the derating of about 400 ps of clock
path that the two taps do not share. The clock-tree stage now hangs the spine's
queues, arbiter and grant tags (528 sinks) from the single top tap nearest their
mean position, the one by partition 2. Every other sink still goes to the tap
nearest to it.

.. list-table::
   :header-rows: 1

   * - Stage
     - One tap (this run)
     - ``runs/top_skid.rst``
   * - clock tree
     - -4.2 / -1.4 ps
     - +7.9 / +5.9 ps
   * - global route, after repair
     - -27.2 ps (TNS -1,305 ps) / -6.9 ps
     - -33.2 ps (TNS -2,128 ps) / +14.5 ps
   * - route, extracted
     - -36.1 ps (TNS -2,873 ps) / -10.4 ps
     - -48.4 ps / +3.9 ps
   * - after clock regrouping, extracted
     - -57.0 ps / -27.0 ps (12 of 23 groups moved)
     - -48.6 ps / -27.3 ps (9 of 16 groups moved)
   * - ECO
     - from the route: **-33.1 ps** (TNS -407 ps) / **-10.3 ps**, 0 router
       violations; from the regrouping: stopped at 293 router violations
     - -46.5 ps (TNS -2,991 ps) / +5.9 ps

The one-tap tree gives the queue-to-queue paths 58.6 ps of clock
reconvergence pessimism back, against 21.4 ps on two taps. The worst path is now
inside one queue and is set by its data path: the head entry's bit drives about
64 loads in the arbiter through four buffers, 240 ps before the first compare.

.. code-block:: text

   Startpoint: u_spine/g_queue[6].u_queue.entry[13]_reg
   Endpoint:   u_spine/g_queue[6].u_queue.entry[2]_reg
     536.6   clock network delay (propagated)   launch
     466.3   clock network delay (propagated)   capture
      58.6   clock reconvergence pessimism
     -33.1   slack (VIOLATED)

The clock regrouping stage made both routes worse once extracted, although its
estimates gained (-57.0 ps here, from -36.1 ps), and the ECO that started from
it did not converge. The flow's ECO therefore starts from the route again, and
the regrouping stays a stage of its own outside that path.

The hold miss of -10.3 ps is ``cfg_out_ready`` into the status builder's port
registers, which hang from the west tap and arrive 61 ps after the reference at
FF. The ECO put 81 delay cells in but none on these endpoints. On
``runs/top_skid.rst`` the same class closed (+5.9 ps). The cause was not traced
in this run.

The run on ``/var/cache/ilv-tapB`` is the top that is signed off in
``runs/signoff_tap_top.rst``.

.. image:: top_tap_cluster.png
