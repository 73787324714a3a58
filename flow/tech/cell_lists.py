# Cell lists of the technology set-up, each entry with its reason

# Cells that synthesis and the resizer must not pick
DONT_USE = {
    "sg13g2_sdfbbp_1": "marked obsolete by the library's release notes",
    "sg13g2_lgcp_1": "clock gates enter only through hn_clock_gate, which needs the scan enable of sg13g2_slgcp_1",
    "sg13g2_slgcp_1": "instantiated by hn_clock_gate alone; the mapper and the resizer must not add or resize one",
    "sg13g2_sighold": "bus keeper without drive, no logic function",
    "sg13g2_dlhq_1": "the design has no latches, so a latch from synthesis is an error and must stay visible",
    "sg13g2_dlhr_1": "the design has no latches",
    "sg13g2_dlhrq_1": "the design has no latches",
    "sg13g2_dllr_1": "the design has no latches",
    "sg13g2_dllrq_1": "the design has no latches, and no chain mixes clocks, so no lockup latch is needed",
    "sg13g2_ebufn_2": "tri-state driver; the design has no shared buses",
    "sg13g2_ebufn_4": "tri-state driver; the design has no shared buses",
    "sg13g2_ebufn_8": "tri-state driver; the design has no shared buses",
    "sg13g2_einvn_2": "tri-state driver; the design has no shared buses",
    "sg13g2_einvn_4": "tri-state driver; the design has no shared buses",
    "sg13g2_einvn_8": "tri-state driver; the design has no shared buses",
    "sg13g2_antennanp": "diode, placed only by the antenna step",
}

# Clock tree buffers, smallest first
CLOCK_BUFFERS = {
    "sg13g2_buf_2": "leaf clusters of at most eight registers near their driver",
    "sg13g2_buf_4": "leaf clusters spread over a channel or a port strip",
    "sg13g2_buf_8": "trunk and branch buffers, which drive eight long wires at the fanout limit",
}
CLOCK_ROOT_BUFFER = ("sg13g2_buf_8", "the root sees the clock port's own sg13g2_buf_8 driver, and fanout 8 gains nothing from a stronger cell")

# Hold repair cells, preferred first
HOLD_BUFFERS = {
    "sg13g2_dlygate4sd3_1": "largest delay for its area, one per SRAM input at the slow corner",
    "sg13g2_dlygate4sd1_1": "smaller steps where a few hundred picoseconds are missing",
    "sg13g2_buf_1": "the last tens of picoseconds, and paths with little setup slack to give",
}

# Constant drivers
TIE_CELLS = {
    "sg13g2_tiehi": ("L_HI", "logic one, for example the SRAMs' A_DLY inputs"),
    "sg13g2_tielo": ("L_LO", "logic zero, for example the SRAMs' BIST inputs"),
}

# Filler, largest first
FILL_CELLS = {
    "sg13g2_fill_8": "plain filler, no devices",
    "sg13g2_fill_4": "plain filler, no devices",
    "sg13g2_fill_2": "plain filler, no devices",
    "sg13g2_fill_1": "plain filler, one site",
}
NOT_FILL = {
    "sg13g2_decap_4": "decap cells placed as filler break Metal1 spacing (M1.b) against routed wires",
    "sg13g2_decap_8": "decap cells placed as filler break Metal1 spacing (M1.b) against routed wires",
}

# Plain flop and its scan twin, for the flop swap after synthesis
SCAN_FLOPS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# SRAM macros of the design
MACROS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]
