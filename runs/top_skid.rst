Top with the status skid register and ungated queue entries
===========================================================

Run: ``make final-top`` at eight threads on ``2854215`` (RTL of ``9f723b9``),
over the partition of record (``runs/signoff_lane_budgets.rst``), whose route
and ECO stamps were held with ``make -o``. Build folder ``/var/cache/ilv-skid``.

Two RTL changes went in (plan, changes after freeze). The status builder's
output is now a port register with a skid register behind it, so
``cfg_out_ready`` reaches only the port register's load and the skid's valid
bit. The spine queues' entries load every cycle and sit on no clock gate.
Synthesis kept no clock gate in the spine and one in the status builder (the
skid's 27 registers). The ECO also takes hold buffers down on paths into a
partition's pins while setup is within 95 ps (``2854215``).

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - ``runs/top_regroup.rst``
   * - place (ideal clock)
     - -21.9 ps
     - -9.2 ps
   * - clock tree
     - +7.9 / +5.9 ps
     - +0.8 / +1.4 ps
   * - global route, after repair
     - -33.2 ps (TNS -2,128 ps) / +14.5 ps
     - -32.7 ps (TNS -1,733 ps) / -22.6 ps
   * - route, extracted, after regrouping
     - -48.6 ps / -27.3 ps (9 of 16 groups moved)
     - -25.0 ps / -19.3 ps (11 groups moved)
   * - ECO (all modes at once)
     - **-46.5 ps** (TNS -2,991 ps) / **+5.9 ps**, 0 router violations
     - -12.7 ps (TNS -102 ps) / -19.0 ps

Hold is closed. The ``cfg_out_ready`` class is gone, and the worst hold after
the ECO is +5.9 ps.

Setup is worse. Every worst path now runs between two spine queues, through
the ranks and the grant into the other queue's entries and count:

.. code-block:: text

   Startpoint: u_spine/g_queue[0].u_queue.entry[13]_reg
   Endpoint:   u_spine/g_queue[12].u_queue.entry[1]_reg
     548.0   clock network delay (propagated)       launch
     454.7   clock network delay (propagated)       capture
      21.4   clock reconvergence pessimism
     -46.5   slack (VIOLATED)

The launching queue hangs from the top tap by partition 1 and the capturing
one from the tap by partition 2. Their clock paths share only the trunk, so the
5% derating on about 400 ps of unshared clock path costs about 40 ps that
clock reconvergence pessimism cannot give back. With their gates the entries
had hung from gate groups, and without them each entry went to the tap nearest
its own position, so the 512 registers of the queues and arbiter were split
153 and 182 (queues) and 43 and 129 (arbiter) between the two taps. The run of
``runs/top_tap_cluster.rst`` hangs the cone from one tap.

Flat timing (``make check-flat``) on this top and the partition of record:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Boundary setup
     - Boundary hold
   * - func and mbist, SS
     - -46.5 ps
     - +15.5 ps
     - +6.4 ps
     - +15.5 ps
   * - func and mbist, FF
     - +229.6 ps
     - -8.6 ps
     - +229.6 ps
     - -8.6 ps
   * - shift, SS and FF
     - pass
     - +12.1 ps
     - pass
     - +14.5 ps

The LLR boundary class (-14.4 ps before) passes at +6.4 ps, since the HB4 at
``llr_in[148]`` came down. A new boundary hold miss of -8.6 ps appears at FF
on the lane inputs (``lane_wr_valid[7]`` into partition 1's lane-port
register, ``lane_rd_offset[61]`` into a bank's read offset): launched at the
flat reference of 300.5 ps, captured at 378.1 ps. It was not traced further in
this run.

The run was not taken to sign-off.

.. image:: top_skid.png
