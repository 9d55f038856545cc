R22 to R27: release 1.2, the late kit update taken by a real ECO
================================================================

Release 1.2 keeps the outline, pins, macro placement and RTL of release 1.1.
It changes the flow in three ways:

* The frozen design is closed on the kit as installed. Synthesis and layout
  repair no longer bar the late kit update's XOR2xp5, XNOR2xp5 and SLVT flops,
  only the cells the design avoids for its own reasons; legalization keeps
  three free sites on the right of every XOR2xp5 and XNOR2xp5.
* 876 spare cells in 73 groups, placed after global placement and stitched
  into the scan chains (``flow/spares.tcl``).
* The ECO replaces every banned cell in place and locks every frozen cell in
  its frozen place, so its frozen check compares two different layouts.

Runs
----

* R22: ``make signoff SIGNOFF_FLAGS=--record`` on the first build (commit
  df6610a). Both configurations failed ``crossings``::

      fail synchroniser/u_apb.u_counters.control_acknowledge: ... stage 1 of 2
        (u_apb.u_control_request_sync.meta) must feed one flip-flop of its own
        clock and nothing else, and feeds scan_lockup_2_1605,
        u_apb.u_control_request_sync.q

  The spare flops had moved the strip borders of the chains, so a chain passed
  from ``core_clk`` to ``apb_clk`` right after that first stage, and the lockup
  latch became a second load. The stitch kept first stages only from a chain's
  end. Fixed in 547ceea: no first stage before a lockup latch either. Stopped
  after 27 minutes; every other check that had finished by then passed.
* R23: the same on 3a0adf6, same failure. The stitch found first stages only
  through buffers, and a synchronous reset puts a gate in front of this one:
  4 first stages found. Fixed in 3145908: the whole data cone, six gates deep
  (335 registers now count, crossing captures among them). Stopped after 15
  minutes. ``signoff run ... --only crossings`` then passed on the rebuilt
  layout before the next record run.
* R24: ``make eco-ban-test BAN_TEST="XOR2xp5_ASAP7_75t_R
  XNOR2xp5_ASAP7_75t_R"`` on R25's frozen database (the test ban run of R13,
  repeated on the cells that the update widens): 527 cells replaced, none
  moved or added, the netlist equivalent to the RTL, setup +54.1 ps at SS and
  hold +6.1 ps at FF (flow figures). The same run on R22's database replaced
  658, moved none and was equivalent.
* R25 and R26: ``make signoff SIGNOFF_FLAGS=--record`` on 3145908, frozen
  design and ECO, 59 minutes: both SIGNOFF PASS. ``runs/signoff.csv``
  recorded (3107b94).
* R27: ``make signoff SIGNOFF_FLAGS=--release`` on the same build, commit
  3107b94, 64 minutes::

      SIGNOFF PASS p2l_engine: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
      SIGNOFF PASS p2l_engine_eco: 30 passed; not applicable: antenna,
        rebuilt, levels, faults
      PASS  record       19 of 19 items passed (each configuration)
      PASS  frozen       5 of 5 items passed (ECO)

  The figures equalled R25's and R26's. The project's own checks passed again
  on both layouts (floorplan, cells, X check, 24 of 24 scan shift cases on
  each netlist).

Results (R25, R26)
------------------

::

    SIGNOFF PASS p2l_engine: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS p2l_engine_eco: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record
    frozen (ECO)   logic, pins, pin_order, outline: 0 changes; placement passed;
                   cells_added 0, cells_removed 0, cells_resized 527,
                   cells_moved 0, nets_rerouted 1515
    setup/func/SS  0.076395 ns, mc_req_ready to u_validity.u_cg_request_skid.u_cell/ENA
    setup/func/SS  0.068582 ns (ECO), u_merge.lane_offset[31] to u_merge.run_read[12]
    drop/VDD       1.7964 % (ECO 1.7981 %), 12.6 mV at u_sorter.u_run1.u_macro
    drop/VSS       2.0853 % (ECO 2.0869 %), 14.6 mV at u_validity.u_tracking.u_macro
    mutants        27 of 30 caught; control 19 of 20 caught

The project's own checks passed on both layouts in the same ``make signoff``:
floorplan (876 spare cells in 73 groups, 0.93% of 94,538 placed cells, every
placed cell within 16.7 um of a group; 8 chains of 3,297 or 3,298 flops hold
all 26,383 scan flops), cells (SLVT 5.0% frozen and 4.9% ECO; 527 banned cells
in the frozen layout, counted and allowed, none in the ECO's), the four-state
X check, and the scan shift through all 8 chains of each netlist (24 of 24).

ECO changed instances (``build/eco/changed_summary.txt``)::

    SDFHx1_ASAP7_75t_SL -> SDFHx1_ASAP7_75t_L            14
    SDFHx2_ASAP7_75t_SL -> SDFHx2_ASAP7_75t_L            13
    SDFHx3_ASAP7_75t_SL -> SDFHx3_ASAP7_75t_L            3
    SDFHx4_ASAP7_75t_SL -> SDFHx4_ASAP7_75t_L            20
    XNOR2xp5_ASAP7_75t_L -> XNOR2x1_ASAP7_75t_L          16
    XNOR2xp5_ASAP7_75t_R -> XNOR2x1_ASAP7_75t_R          279
    XNOR2xp5_ASAP7_75t_SL -> XNOR2x1_ASAP7_75t_SL        12
    XOR2xp5_ASAP7_75t_L -> XOR2x1_ASAP7_75t_L            4
    XOR2xp5_ASAP7_75t_R -> XOR2x1_ASAP7_75t_R            162
    XOR2xp5_ASAP7_75t_SL -> XOR2x1_ASAP7_75t_SL          4
    cells added 0, removed 0, moved 0; router and DRC violations 0

Synthesis mapped 235 SLVT flops and 462 smallest XOR and XNOR cells; repair in
the layout changed some of them, and the routed frozen design holds 50 SLVT
scan flops and 477 smallest XOR and XNOR cells. In the flow, the frozen design
read +73.5 ps of setup at SS with the kit's rules, +59.4 ps with the updated
ones, and +54.1 ps after the swaps; hold at FF +5.7, +6.1 and +6.1 ps.

Release 1.2 against release 1.1
-------------------------------

Sign-off figures of R19 and R20 (``runs/r19_signoff_1_1.rst``) and of R25
and R26, with extracted parasitics; the ECOs are timed with the updated
extraction rules. Spare and tie cells are counted in the placed cells.

==================================  ==============  ==============  ==============  ==============
Figure                              R19, frozen     R20, ECO 1.1    R25, frozen     R26, ECO 1.2
                                    1.1                             1.2
==================================  ==============  ==============  ==============  ==============
Synthesized cells (sign-off)        74,634          74,634          74,246          74,246
Placed cells                        94,627          94,627          94,538          94,538
SLVT share (cell check)             3.9%            3.9%            5.0%            4.9%
Banned cells, XOR2xp5 / XNOR2xp5    0 / 0           0 / 0           170 / 307       0 / 0
Banned cells, SLVT flops            0               0               50              0
ECO changed instances               n/a             none            n/a             527 resized
Setup at SS, func                   +79.9 ps        +72.9 ps        +76.4 ps        +68.6 ps
Hold at FF                          +5.2 ps         +5.7 ps         +5.2 ps         +6.0 ps
Hold at SS                          +11.7 ps        +13.3 ps        +17.6 ps        +19.1 ps
IR drop VDD / VSS                   1.79% / 2.08%   1.79% / 2.09%   1.80% / 2.09%   1.80% / 2.09%
Clock skew                          20.1 ps         20.7 ps         23.3 ps         24.1 ps
Port skew (SS, core_clk)            8.9 ps          8.7 ps          8.8 ps          9.6 ps
Clock slew (TT)                     38.8 ps         39.7 ps         47.6 ps         51.1 ps
Power, workload at TT               94.1 mW         94.5 mW         94.9 mW         95.3 mW
Spare cells, groups, grid           none            none            876, 73, 11x7   876, 73, 11x7
Die area (um2)                      39,865.9        39,865.9        39,865.9        39,865.9
Wire length                         639,430 um      639,430 um      652,014 um      652,047 um
==================================  ==============  ==============  ==============  ==============

The frozen flow now maps some flops to SLVT and keeps the smallest XOR and
XNOR cells, and the ECO pays for swapping them back: 7.8 ps of setup at SS
against 7.0 in release 1.1, where it only absorbed the raised capacitance.
Clock skew and clock slew rose with the spare flops and the new placement,
inside their limits (clock slew at most 60 ps at TT).

Power by unit and kind
----------------------

``make power-breakdown`` (``flow/power_breakdown.py``) on R25 and R26. The
tables are its output; R26 sums to 95.30 mW (macro Liberty 38.03, clock
network 7.03, sequential 12.16, combinational 6.59, leakage 1.49).

==============  ======  ==============  ==============  ==============  ==============  ==============  ==============  =======
Unit            Cells   macro added     macro Liberty   clock network   sequential      combinational   leakage         Total
==============  ======  ==============  ==============  ==============  ==============  ==============  ==============  =======
u_staging       12938   24.00           21.64           0.00            2.10            1.09            1.04            49.86
u_sorter        17584   4.00            10.94           0.00            3.27            1.02            0.27            19.50
u_validity      4479    2.00            5.43            0.00            1.54            0.48            0.13            9.58
u_merge         35637   0.00            0.00            0.00            3.57            2.08            0.03            5.68
u_hazard        12314   0.00            0.00            0.00            0.37            1.33            0.01            1.70
u_append        2686    0.00            0.00            0.00            0.51            0.19            0.00            0.69
u_apb           3620    0.00            0.00            0.00            0.51            0.01            0.00            0.52
u_output        2259    0.00            0.00            0.00            0.27            0.12            0.00            0.39
u_core_reset    28      0.00            0.00            0.00            0.01            0.00            0.00            0.01
u_apb_reset     6       0.00            0.00            0.00            0.00            0.00            0.00            0.00
(clock tree)    2958    0.00            0.00            6.92            0.00            0.00            0.02            6.94
(top)           40      0.00            0.00            0.00            0.00            0.00            0.00            0.00
all             94549   30.00           38.01           6.92            12.13           6.32            1.49            94.87
==============  ======  ==============  ==============  ==============  ==============  ==============  ==============  =======

Of the 94.9 mW, 30.0 mW is the specification's macro power, which the sign-off
configuration adds to each macro instance, and 38.0 mW the macros' own
Liberty power, almost all clock-pin energy on free-running clocks (typical-only
views, an estimate). The other 26.9 mW is the standard cells' power and the
macros' leakage (1.4 mW). The macros' own
clock power is what release 1.3 takes on.

Not checked
-----------

Macro timing and power rest on typical-only views and the specification's
macro power, so they are estimates. A cell without a unit in its name is
given the unit of most of its named neighbours, so the split by unit is an
attribution, not a measurement; the split by kind is exact.
