=========================
p2l_engine integration
=========================

The engine relocates a victim record only when the map still points at the
record's own page and no newer write to its LBA is waiting for its map update.
It can keep that promise only if the host write path, the map cache and the
relocation engine around it keep the rules below. The ports are specified in
``interface.rst`` and the derivations in ``specification.rst``.

Rules for the system
====================

Writes and acknowledgments
--------------------------

* A write's map update is issued only after its completion has been accepted on
  ``fb_cmp``.
* Every completion accepted on ``fb_cmp`` gets exactly one acknowledgment on
  ``mc_ack`` with its LBA and sequence, whether or not its map update was
  applied. A refused relocation update is acknowledged too. Otherwise its hazard
  entry is never retired, the LBA is judged stale for good, and 32 such entries
  stop ``fb_cmp``.
* The acknowledgment comes at least 8 cycles after the completion was accepted.
  An earlier one can arrive before the hazard entry is filled, match nothing and
  leave the entry behind for good.
* The map cache keeps applying map updates and delivering acknowledgments while
  it holds a response on ``mc_rsp``, for any length of time. An acknowledgment
  never waits behind a held response. The engine keeps ``mc_ack_ready`` high, so
  this costs the map cache nothing, and without it a stall on ``rl`` can
  deadlock the engine, the map cache and the relocation engine.

Sequence numbers
----------------

* A host write to an LBA carries a sequence one above the previous write to
  that LBA, on 16 bits, wrapping.
* A relocation copy keeps the sequence of the record it copies.
* No pending write is 32,768 or more writes ahead of a record of the same LBA
  that is still on flash. The engine compares sequences on 16 bits and would
  then take the newer write for an older one.

Lookups
-------

* The map cache sends exactly one response for each request, with the
  request's tag.
* For one record a cycle, the map cache answers within the latency bound
  derived in ``specification.rst``, L <= 60 cycles from the request handshake
  to the response, and acknowledges within A <= 28 cycles from the completion's
  handshake. Longer latencies are legal and lower the rate as derived there.
* A reset of the engine's core domain also clears this engine's lookups inside
  the map cache, so no response to a lookup from before the reset arrives after
  it. A response that arrives anyway is dropped and counted, but it could be
  taken for a new lookup with the same tag. A tag counts as in flight from its
  issue inside the engine, before its ``mc_req`` handshake, so such a response
  cannot be told from the real one.

Victims
-------

* A segment is handed to the engine on ``fb_vic`` only after every completion
  in it, relocation copies included, has been acknowledged. A victim read while
  a completion in it is still unacknowledged finds the record unmapped, judges
  it stale and lets the segment be erased before the map update arrives.
* The garbage collector keeps enough free pages for the copies of every victim
  in flight, and host writes leave that reserve alone. Otherwise every segment
  can end up pinned as a victim with no room for its copies.

Relocation
----------

* The relocation engine updates the map only if it still holds the old PPA
  given in the entry. A refused update is acknowledged like any other.
* A relocation entry does not prove that the record is live. A response can be
  answered before a newer write's update and compared after that write was
  acknowledged, and the copy's update is then refused. RELOCATED counts such
  records too.
* A relocation copy keeps its original's LBA and sequence, so an
  acknowledgment cannot tell the two completions apart. Either retires the
  lowest matching hazard entry, which is correct for both.
* Every victim segment ends exactly once on ``rl``: with an entry whose bit 88
  is set, which is also a relocation entry to copy, or with a standalone
  marker. The end carries the segment's counts.
* The relocation engine takes ``rl`` in order. A segment end waits behind an
  entry that cannot be copied yet.
* Ends and entries of different segments can leave out of order. Entries of
  the next segment may come before a segment's end, and a short segment's end
  before an older segment's. The relocation engine attributes each entry by
  the segment number in its old PPA.
* A victim segment may be erased only after its end has been received on
  ``rl``, and after every conditional update for that segment's entries has
  been applied or refused.
* The end's counts add up to the segment's record count. A victim segment
  whose end never comes, for instance after a core reset, must be sent again on
  ``fb_vic``.

Host writes
-----------

* The writer keeps the zones' fill levels at least 8 slots apart, zone z about
  8 x z slots ahead of zone 0. Zones written in step fill together and the
  append rate drops to about 187 cycles a segment.
* Records of one zone arrive in page order. The engine assigns slots by
  counting.

After a core reset alone
------------------------

A core reset empties the hazard table and loses every record that was accepted
and not yet sent on ``fb_seg``. Every zone restarts at slot 0. The system
recovers in this order:

#. It sends no victim segment on ``fb_vic`` until every completion accepted
   before the reset has been acknowledged. Those acknowledgments are counted as
   unmatched.
#. For every segment that was not fully received on ``fb_seg``, it sends the
   completions again from the segment's first page, before any new completion
   of that zone.
#. It sends again every victim segment whose end had not been received.

An APB reset alone needs no action beyond restoring CTRL if it was not at its
reset value.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Edge
     - Layers
     - Ports
   * - West
     - M4, M6
     - ``fb_cmp_*``, ``fb_seg_*``, ``fb_vic_*``, over the whole edge
   * - East
     - M4, M6
     - ``mc_req_*``, ``mc_rsp_*``, ``mc_ack_*``
   * - North, centre
     - M5, M7
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``
   * - North, east half
     - M5, M7
     - ``rl_*``
   * - South, centre
     - M5, M7
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

The floorplan writes the exact pin order, with edge, layer and position of
every port, next to the layout. The parent should place the flash back-end on
the west, the map cache on the east and the relocation engine and the APB
bridge on the north, as the port budgets assume short wires outside the block.

The block's supply pins are the M9 straps of its mesh. Signals route on M2 to
M7 only, so the parent may route over the block on M8 and M9 only where its own
grid allows.

Clocks and resets
=================

* ``core_clk`` is the 1.0 GHz fabric clock and ``apb_clk`` the 200 MHz APB
  clock. They are asynchronous, and the block needs no phase relation between
  them.
* Both clocks run without stopping in functional mode.
* Functional operation is specified at the nominal clocks only.
* In scan shift both clocks run at 100 MHz from the tester, ``scan_en`` is high
  through every shift cycle and low in functional mode.
* ``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted and
  released at any time, without regard to the clocks. Both clocks must run
  while either reset is low.
* Each reset is held low for at least the minimum length given in
  ``specification.rst`` (Resets). The resets may overlap and may be released in
  either order.
* At power-up, assert both resets, start both clocks, hold the resets for the
  minimum length and release them. The engine is then enabled (CTRL reset value)
  and no register access is needed before traffic.

Revisions
=========

Four revisions of the block exist. A1 is a metal revision on A0's base layers,
with A0's pins and outline. B0 and C0 have new base layers. All four have the
same ports and port budgets. Software tells them apart by the low byte of ID
(0x000): 0x01 is A0, 0x02 is A1, 0x03 is B0 and 0x04 is C0. The upper 24 bits,
0x50324C, are the same in all four.

* On A1, B0 and C0, a transfer to an address with no register, or a write to ID or
  a counter, ends with ``apb_pslverr`` high in its access cycle. The APB
  interconnect must pass the error to the master, and a driver should treat it
  as a fault of its own access. The transfer changes no register either way.
* On A0, ``apb_pslverr`` is tied low and such a transfer reads 0. A driver that
  must serve every revision reads ID first and relies on the error response
  only where the low byte is 0x02 or higher.
* On B0 and C0, ``mc_rsp_ready`` is low while a word waits in the output
  queue, so while ``rl`` is stalled responses wait at the map cache sooner than
  on A0 and A1. The ``rl`` latency of ``interface.rst`` then holds after a stall, which
  on A0 and A1 it may not.
* On B0 and C0, the counters read 0 after an APB reset until the first snapshot
  requested after the reset arrives, and the first snapshot after a core reset
  holds the counts since the reset. On A0 and A1 the first counts after an APB
  reset can be a snapshot from before the reset, and those after a core reset
  can be torn between old and cleared values.
* On B0, an ERR bit can stay clear after a core reset when the errors counted
  since the reset bring its counter back to the value it had before. A driver
  that must serve B0 and uses ERR to learn of errors after a core reset should
  also compare the error counters with the values it read before the reset. On
  A0, A1 and C0 the bit sets.
* Nothing else in the register map, the streaming ports or the core domain
  differs between the four.

Hand-off views
==============

``make views`` builds every view from a clean checkout and the installed tools,
under ``build/views/``. The frozen design's views come from its routed
database, and the ECO's from the database that the late kit update's ECO wrote.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - View
     - Use
     - Corner
   * - ``p2l_engine.gds``
     - Layout of the block, the macros' and cells' layouts merged in
     - none
   * - ``p2l_engine.v``
     - Routed netlist, for simulation and equivalence at the top
     - none
   * - ``p2l_engine_func.sdc``, ``p2l_engine_shift.sdc``
     - Constraints of the two modes, as signed off
     - none
   * - ``p2l_engine.lef``
     - Abstract with outline, pins and blockages up to M9, for the top's
       floorplan and routing
     - none
   * - ``p2l_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the block, each written in a session of its own corner
     - SS, TT, FF
   * - ``p2l_engine.spef``
     - Parasitics extracted with the kit's rules, for flat timing at the top
     - one set (the kit has one)
   * - ``p2l_engine.pins``
     - Pin order from the floorplan settings: edge, layer, position and port
     - none
   * - ``eco/p2l_engine_eco.odb``, ``.def``, ``.gds``, ``.v``
     - The ECO's database, layout and netlist for the updated kit
     - none
   * - ``eco/p2l_engine_eco.spef``
     - Parasitics extracted with the updated rules
     - one set
   * - ``eco/changed_instances.csv``, ``eco/changed_summary.txt``
     - Every instance the ECO added, removed, resized or moved, with old and new
       cell and place, and their counts
     - none

The SRAM macros have only typical Liberty views. Every timing figure of a path
into or out of a macro, at SS and FF alike, rests on that view with a 10% derate
and is an estimate, and so are the block's timing models where their arcs pass
through a macro.
