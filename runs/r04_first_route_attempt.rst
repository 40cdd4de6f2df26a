r04: first attempt to route
===========================

Commit ac2638e taken from a clean clone towards GDS with ``make final``
(6 threads). It was stopped in global routing, which did not converge.

The clock tree stage still had the r02 fault in another form. The tree
builder put 118 delay buffers ahead of the clk_div4 gate and hung the
east-port registers on a copy of the gate, so the report timed them as
clk_core against clk_div4 outputs (``reports/4_cts_final.rpt``)::

    tns max -1066.64
    wns max -9.25
    Startpoint: u_packer/u_east/m_axis_tuser[23]$_SDFF_PN0_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: m_axis_tuser[23] (output port clocked by clk_div4)

The reset tree was also seen: ``core_rst_n`` reaches the answer queue
through a chain of ``sg13g2_buf_1`` fanout buffers with 1.7 ns slews, and
recovery at the slow corner missed by 0.9 ns.

Global placement had warned about routability::

    [INFO GPL-0041] Total routing overflow: 244.0654
    [INFO GPL-0042] Number of overflowed tiles: 41456 (48.12%)

After the tree the global router needed more than 30 extra iterations and
still had overflow when the run was stopped. ``reports/congestion-25.rpt``
lists 11,057 congested tiles, 8,647 of them horizontal. Counted in tiles of
260 x 173 um, every one lies in x 0 to 1800 um and y 1040 to 1730 um, over
the three north macros (north row at y 1093 to 1720, channel at y 638 to
1093). Of 45,201 placed cells, 42,700 are in the channel and about 2,500 in
the side strips and the gap under the north pins, so the demand over the
macros is channel logic detouring on Metal5.

Open: the cause of the overflow (the channel's horizontal capacity, the
Metal5 straps, or the flat 0.3 layer adjustment), the divider gates in the
tree, and the reset tree. Cell area after the tree: 3,781,916 um2 with
the macros, 86% by OpenROAD's count.
