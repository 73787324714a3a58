# Cell lists of the technology set-up, each entry with its reason

LATCH = "the design has no latches, so a latch out of synthesis is an error that must stay visible"
TRI_STATE = "tri-state driver, and the design has no shared bus"

# Cells that synthesis and the resizer must not pick
# The kit's Liberty already marks sg13g2_sdfbbp_1, both clock gates, sg13g2_sighold and the diode, and
# the set-up marks the latches and tri-state drivers as well.
DONT_USE = {
    "sg13g2_sdfbbp_1": "scan flop with both set and reset, which no register of the design needs",
    "sg13g2_lgcp_1": "clock gate without scan enable, and every gate must pass the clock while scan_en is high",
    "sg13g2_slgcp_1": "instantiated by hn_clock_gate alone, so the mapper and the resizer must not add or resize one",
    "sg13g2_sighold": "bus keeper without drive or logic function",
    "sg13g2_dlhq_1": LATCH,
    "sg13g2_dlhr_1": LATCH,
    "sg13g2_dlhrq_1": LATCH,
    "sg13g2_dllr_1": LATCH,
    "sg13g2_dllrq_1": LATCH + ", and no chain mixes clocks, so no lockup latch is needed",
    "sg13g2_ebufn_2": TRI_STATE,
    "sg13g2_ebufn_4": TRI_STATE,
    "sg13g2_ebufn_8": TRI_STATE,
    "sg13g2_einvn_2": TRI_STATE,
    "sg13g2_einvn_4": TRI_STATE,
    "sg13g2_einvn_8": TRI_STATE,
    "sg13g2_antennanp": "antenna diode, placed only by the antenna repair and beside the SRAM pins",
}

# Clock tree buffers, smallest first
# Plain buffers keep the clock's polarity at every level. The builder picks among them, and in run E4
# every tree buffer is sg13g2_buf_8. Its balancing loads (clkload*) are inverters and buffers of its
# own choice and are not limited by this list.
CLOCK_BUFFERS = {
    "sg13g2_buf_2": "weakest drive the builder may try, for a leaf with few sinks close by",
    "sg13g2_buf_4": "leaves and short branches",
    "sg13g2_buf_8": "trunk, branches and full leaves of eight sinks, the kit's fanout limit",
}
CLOCK_ROOT_BUFFER = ("sg13g2_buf_8", "the root sees the clock port's own sg13g2_buf_8 driver, and fanout 8 gains nothing from a stronger cell")

# Hold repair cells, preferred first
# The tree stage's hold repair chooses among all usable buffers and delay cells itself (run E4: 3,395
# sg13g2_dlygate4sd3_1 and one sg13g2_buf_1), so this list states the plan and is not passed to it.
# The SRAM input hold step takes its cell from HOLD_CELL in flow/config.mk.
HOLD_BUFFERS = {
    "sg13g2_dlygate4sd3_1": "largest delay for its area, and the cell of the SRAM input hold step",
    "sg13g2_dlygate4sd1_1": "smaller steps where a few hundred picoseconds are missing",
    "sg13g2_buf_1": "the last tens of picoseconds, on paths with little setup slack to give",
}

# Constant drivers
TIE_CELLS = {
    "sg13g2_tiehi": ("L_HI", "logic one, for example the SRAMs' A_DLY inputs"),
    "sg13g2_tielo": ("L_LO", "logic zero, for example the SRAMs' BIST inputs"),
}

# Filler, largest first
FILL = "filler with well and substrate ties under its rails and no transistor"
FILL_CELLS = {
    "sg13g2_fill_8": FILL,
    "sg13g2_fill_4": FILL,
    "sg13g2_fill_2": FILL,
    "sg13g2_fill_1": FILL + ", for the last single site",
}
NOT_FILL = {
    "sg13g2_decap_4": "decap cells placed as filler break Metal1 spacing (M1.b) against routed wires",
    "sg13g2_decap_8": "decap cells placed as filler break Metal1 spacing (M1.b) against routed wires",
}

# Plain flop and its scan twin, for the flop swap after synthesis
# Every flop type that synthesis maps to, with the scan flop of the same outputs and drive.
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
