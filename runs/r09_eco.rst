R9: the late kit update by ECO
==============================

R9 takes the routed database of R8 through the ECO stage (``make eco``) with
the updated kit that ``flow/kit_update.py`` writes under ``build/kit``: 26
banned cells (XOR2xp5, XNOR2xp5 and ICGx1 in L, R and SL, and the 17 SLVT
flops) and wire capacitance raised by 12% on M1 to M4 and by 8% on M5 to M7 in
the layer RC and the extraction rules. Its sign-off uses
``signoff/p2l_engine_eco.toml`` with the updated rules at SS, TT and FF and
the frozen DEF as its start, and ran beside R8's from the same clean checkout
(commit 24afd44).

Before the ECO no path failed. Read with the updated kit, the frozen database
met setup and hold in both modes with no slew, capacitance or fanout
violation. Only one hold end sat under the 5 ps repair margin at FF, an input
port path into the hazard table's acknowledgment register::

    before func  ss  setup WNS   52.3 TNS  0.0  hold WNS  7.1 TNS 0.0  slew 0 capacitance 0 fanout 0
    before func  ff  setup WNS  191.1 TNS  0.0  hold WNS  4.6 TNS 0.0  slew 0 capacitance 0 fanout 0
    4.6 ps  mc_ack_data[21] -> u_hazard.ack_lba[21]   (hold, func, FF)
    52.3 ps mc_req_ready -> u_validity.u_cg_request_skid (setup, func, SS)

The frozen design already avoids every banned cell, so the ECO replaced none.
Hold repair resized one cell on that path, ``load_slew10587`` from
BUFx2_ASAP7_75t_SL to HB1xp67_ASAP7_75t_R in place, and the router laid its
two nets again. Every other cell kept its place, and outline, pins and macros
are unchanged (``check-floorplan-eco``: outline, 11 macros and 824 ports as in
the frozen DEF).

==============================  ==============  ==============
Figure                          Before ECO      After ECO
==============================  ==============  ==============
Setup at SS, func (flow)        +52.3 ps        +52.3 ps
Setup at FF, func (flow)        +191.1 ps       +191.1 ps
Hold at FF, func (flow)         +4.6 ps         +5.3 ps
Hold at SS, func (flow)         +7.1 ps         +8.3 ps
Setup at SS (sign-off)          n/a             +54.3 ps
Setup at FF (sign-off)          n/a             +189.8 ps
Hold at FF (sign-off)           n/a             +3.9 ps
Hold at SS (sign-off)           n/a             +8.2 ps
Slew and capacitance misses     0 and 0         0 and 0
Cells added / removed           0 / 0
Cells resized / moved           1 / 0
Banned cells replaced           0 (26 banned, none used)
Nets routed again               2
Router and DRC violations       0 and 0
IR drop VDD / VSS (sign-off)    1.83% / 1.63%         1.83% / 1.63%
==============================  ==============  ==============

The flow figures are the ECO stage's own reports at the updated rules (both
modes agree); "before" is the frozen R8 database read with the updated kit,
and its IR drop is R8's sign-off figure.

The ECO sign-off ended::

    PASS  frozen       5 of 5 items passed, 346 s
    PASS  slack        36 of 36 items passed, 803 s
    PASS  ir           2 of 2 items passed, 2264 s
    PASS  clocks       16 of 16 items passed, 3087 s
    PASS  gatesim      24 of 24 items passed, 3200 s
    PASS  drc          3 of 3 items passed, 3664 s
    PASS  mutants      2 of 2 items passed, 3725 s
    SIGNOFF PASS p2l_engine_eco: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record

``frozen`` found logic, pins, pin order, outline and placement kept. The own
checks pass on the ECO: ``check-cells-eco`` (0 of the 26 banned cells, SLVT
4.8%), ``check-floorplan-eco`` and the scan shift through all 8 chains of the
ECO netlist (24 of 24).
