.. ----------------------------------------------------------------------
   R08_tree_sram_advance.rst     SRAMs clocked ahead of their launch registers
   ----------------------------------------------------------------------

==================================================
tcon_pixel Run R08: Tree Stage, SRAM Clock Advance
==================================================

1 Run
=====

The tree stage ran on the RTL of commit 182b036 with the SRAM hookup that
was later committed in 518cf8b. Each SRAM is clocked through its own
``BUFx8_ASAP7_75t_L`` from the nearest ungated ``clk`` tree net whose edge
is ahead of the SRAM's launch registers by 130 to 190 ps at SS (a target of 90 ps
after the 40 ps buffer, in a 60 ps window).

2 Result
========

Every SRAM found a net in its window, between 6.7 and 85.7 um away. The
advances, read from the log as launch edge less tap edge, were 130.6 to 172.3 ps.
The balancing took 14 buffers and the ungated registers were reached at
358.3 ps. Hold repair converged, and the worst hold endpoint before repair was a
register input, not an SRAM pin.

::

    cts: u_ring_hub.g_group\[2\].u_group.g_bank\[1\].u_bank.u_macro from clknet_0_clk_regs at 179.3 ps, registers at 351.6 ps,  13.2 um away
    [INFO RSZ-0046] Found 1728 endpoints with hold violations.
            0 | ... | -82.332 | -14549.290 | u_fm_prefetch.in_data[12]$_DFF_P_/D
        final | ... |   5.001 |      0.000 | u_fm_prefetch.entries[129]$_DFF_P_/SI
    worst slack max -16.42
    worst slack min 5.00
    tns max -19.03

Setup was left at -16.4 ps at the enable of ``u_window_gate``, which is fed
from the DSI pins through the unpacker. Commit ba5fe92 then registered the
DSI beat and opened every clock gate on a register-based condition.

3 Figures
=========

The run compares with R06 as below.

=================================  =============  ============
Figure                             R06            R08
=================================  =============  ============
Balancing buffers                  16             14
Ungated registers reached (ps)     361.1          358.3
Hold endpoints before repair       5,010          1,728
Hold buffers                       5,603          2,553
Hold after repair (ps)             -62.5          +5.0
Setup WNS after repair (ps)        -19.3          -16.4
Setup TNS after repair (ps)        -24.7          -19.0
Cells legalized                    \-             27,347
=================================  =============  ============

4 Not checked
=============

The figures use placement parasitics, the SRAM views are typical only, and
SRAM figures are estimates. Setup at FF and the shift mode were not read.
The hold repair inserted 2,553 buffers, about a tenth of the cells. The
worst endpoints before and after repair were in the prefetch FIFO, and the
spread of the other endpoints was not examined.
