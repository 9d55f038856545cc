R2 to R4: first placements
==========================

The first layout through placement used the netlist of R1 at eight lanes:
floorplan at 52% starting utilization and 1.6:1, scan flop swap, grid,
timing-driven global placement, stitching of eight chains, repair and
detailed placement. Clocks are ideal.

R2 failed on one path. The APB port group ``apb_*`` also matched
``apb_rst_n``, so the reset pin had a 2,000 ps input delay on top of its
1,000 ps maximum delay::

    Startpoint: apb_rst_n (input port clocked by apb_clk)
    Endpoint: u_apb_reset.meta ...
    -1051.1   slack (VIOLATED)

The port budgets now name ``apb_p*``. R3 then showed the CRC check of the
sorter at -29.3 ps: the CRC function, written as the serial division, was
mapped as a chain of 22 XOR and OAI levels from ``u_sorter.record_word`` to
``u_sorter.check_crc``. The package now writes each CRC bit as the parity of a
fixed mask of data bits, so synthesis builds balanced trees.

=====  ========  ========  ==============================================
Run    WNS (ps)  TNS (ps)  Worst path
=====  ========  ========  ==============================================
R2     -1051.1   -1051.1   apb_rst_n to u_apb_reset.meta (constraint)
R3     -29.3     -29.3     u_sorter.record_word to u_sorter.check_crc
R4     +30.9     0         none failing
=====  ========  ========  ==============================================

R4 placed 87,657 cells (29,091 flops) with 5,841 taps and 11 macros in a die of
260.4 x 162.5 um, at 54% utilization after repair. The placement's global
route estimate ended with 5 tracks of overflow on 5 gcell edges, at the mouth
of the north bank channel near x = 48 um and beside the run buffers near
x = 180 um. Hold, the clock tree and routing were not run.
