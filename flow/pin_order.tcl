# ---------------------------------------------------------------
# pin_order.tcl  Port order on every edge of nooksack_dll
# ---------------------------------------------------------------
# side   segment      ports; a bus stands for its bits in increasing index,
# bottom to top on the west and east edges, west to east on the others

# ---------------------------------------------------------------
# West edge, lclk
# ---------------------------------------------------------------
set pin_order {
    west   south_band  {pipe_tx_data pipe_tx_datak pipe_retrain}
    west   middle      {lclk_rst_n lclk}
    west   north_band  {pipe_phy_link_up pipe_rx_status pipe_rx_valid pipe_rx_datak pipe_rx_data}
}

# ---------------------------------------------------------------
# East edge, cclk
# ---------------------------------------------------------------
lappend pin_order \
    east   south_band  {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot
                        ahb_hready ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp ahb_irq
                        tl_fc_valid tl_fc_vc tl_fc_type tl_fc_data} \
    east   middle      {cclk_rst_n cclk} \
    east   north_band  {tl_dl_up tl_vc_up
                        tl_rx_valid tl_rx_ready tl_rx_sop tl_rx_eop tl_rx_vc tl_rx_discard tl_rx_data
                        tl_tx_valid tl_tx_ready tl_tx_room tl_tx_sop tl_tx_eop tl_tx_vc tl_tx_data}

# ---------------------------------------------------------------
# North edge, sclk
# ---------------------------------------------------------------
# sample_in[i] and sample_out[i] share one x, at the sample pitch from the
# spine's west edge, alternately on the two vertical pin layers.
lappend pin_order \
    north  spine       {sample_in} \
    north  spine_east  {sclk_rst_n sclk}

# ---------------------------------------------------------------
# South edge, tclk and scan
# ---------------------------------------------------------------
lappend pin_order \
    south  spine       {sample_out} \
    south  spine_east  {tclk test_mode scan_en scan_in scan_out}

# ---------------------------------------------------------------
# Ports added after release 1.0
# ---------------------------------------------------------------
# Each group continues its segment past the last port of release 1.0, whose
# pins keep their places
set pin_added {
    south  spine_east  {mbist_run mbist_done mbist_fail}
}
