R7: whole sign-off of the frozen design
=======================================

R7 is the layout of commit 61e6dfc: the frozen RTL (d805f2f), hold repair at a
5 ps margin, and a 280 ps maximum transition in the repair at global route.
The run before it (R6, commit 3a46cd7 with the flow of d433dee) failed only
electrical: 28 hold buffers (HB2xp67) drove extracted slews of up to 335 ps
against the library's 320 ps. The whole sign-off of R7
(``signoff run signoff/p2l_engine.toml -j 8 --record``, 41 minutes) ended::

    PASS  slack        36 of 36 items passed, 665 s
    PASS  gatesim      24 of 24 items passed, 919 s
    PASS  ir           2 of 2 items passed, 1156 s
    PASS  drc          3 of 3 items passed, 1305 s
    PASS  mutants      2 of 2 items passed, 1370 s
    PASS  clocks       16 of 16 items passed, 2464 s
    SIGNOFF PASS p2l_engine: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Lines from the report:

- ``ir drop/VDD 1.8347 % (at most 3), 12.8 mV at u_validity.u_tracking.u_macro``
- ``clocks port_skew/func/SS/core_clk 0.014642 ns (at most 0.05) ... 0 of 661
  port registers over``
- ``clocks slew/func/TT 39.121 ps (at most 60) ... 0 of 29124 pins over``
- ``lvs ports 0 of 824 ports lack their label on their pin``

==========================  ==========  ==========
Figure                      R6          R7
==========================  ==========  ==========
Setup at SS (sign-off)      +52.4 ps    +51.4 ps
Hold at FF (sign-off)       +6.6 ps     +4.9 ps
Slew pins over the limit    28          0
Placed cells                101,526     99,403
IR drop VDD / VSS           passed      1.83% / 1.63%
Power (workload, TT)        91.4 mW     91.3 mW
Clock skew                  n/a         30.7 ps
Router and DRC markers      0           0
==========================  ==========  ==========

The project's own checks on the same layout: ``check_floorplan`` and
``check_cells`` (SLVT 4.1%, no banned cell) pass, the four-state X check sees
no unknown control output, and the scan shift through the routed netlist
passes 24 of 24. Macro paths are estimates (typical views only). Not run: the
late kit update ECO.
