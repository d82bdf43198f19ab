Top on the RTL of ``93e6cc5``: the decoder's own ``half_running`` and the registered room
=========================================================================================

The top of record (``make_signoff_dee6800``, the same figures as
``top_layers``) missed setup by 24.7 ps at sign-off from the spine's
``half_running`` through the decoder's commit into the table reload's
``prm_valid`` registers, and by up to 9.7 ps through the arbiter's room
compare. Commit ``93e6cc5`` gives the decoder its own register of the
spine's next ``half_running`` and registers each bank's room in the arbiter
(plan, changes after freeze). Commit ``abdbb3c`` puts the ECO's hold delay
cells at their endpoints' pins at the top, for the three slew misses.

Run: ``make final-top THREADS=8`` in a checkout of ``abdbb3c`` on the
partition of ``make_signoff_dee6800`` (its ``build/partition`` copied in,
the partition's view files kept out of make's prerequisites so that the
partition was not rebuilt for the new helper script).

.. list-table::
   :header-rows: 1

   * - Stage (SS setup / FF hold, ps)
     - This run
     - Top of record
   * - synthesis
     - 23,907 cells, 2,684 flops
     - 23,285 cells
   * - placement
     - -30.4 (TNS -837) / +3.2
     - -32.5 (TNS -1,748) / +3.7
   * - clock tree
     - +6.2 / -10.1 (``cfg_in`` inputs into the decoder's word register)
     - +9.8 / +14.9
   * - global route
     - -23.6 (TNS -642) / +1.5
     - -30.8 (TNS -1,353) / +8.8
   * - detailed route
     - -85.1 (TNS -783) / -4.8
     - -58.5 / +7.5

The ``half_running`` path is gone from every stage's list, and the arbiter's
occupancy paths fell from -30.8 to -16.0 ps at global route. On the route
the worst path is still the commit into ``prm_valid``, now from the
preprocessing unit's ``busy`` register beside the decoder (-85.1 ps): the
commit fans out to the reload unit's bus registers (valid, address and
data), and it is this fan-out, not the wire from the spine, that the route
lengthened. The next are a spine queue into its grant register (-60.2 ps)
and the status builder's result index into its data register (-39.7 ps).

ECO, first try
--------------

The ECO's setup repair read +20.3 ps on its estimates (174 cells resized, 6
buffers, 41 pin swaps), 71 delay cells stood at their endpoints, and 961
nets were to be rerouted. The detailed route stopped in its second pass::

   [ERROR DRT-1231] Pin u_spine/bcast\[149\]_reg/SE does not have access point

a register pin that the ECO had not touched. Commit ``93937a5`` lets the
ECO destroy the wires of the signal nets on such a pin's instance and route
again, at most four times.

ECO, second try
---------------

On ``93937a5`` the ECO stopped at the same pin, destroyed the wires of its
instance's four signal nets (``u_spine/_00627_``, ``wr_req[149]``,
``net10881``, ``u_spine/_00630_``) and routed again to the end: 961 nets
rerouted, but **97 router violations** left, where every earlier ECO ended
with none. After the ECO (extracted, flow's reading): setup -14.3 ps (TNS
-104.8), hold -5.7 ps (TNS -58.8). The worst setup paths are the status
builder's result index into its data register (-14.3 ps) and a spine queue
into the arbiter's room and occupancy registers (-14.2 ps and less); the
commit path into ``prm_valid`` no longer misses. The finishing stage wrote
the GDS. This database was not taken to sign-off: the 97 violations fail the
routing and DRC checks, and the session's time ran out before the cause was
traced. The top of record stays that of ``make_signoff_dee6800``.
