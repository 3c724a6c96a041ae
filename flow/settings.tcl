# -----------------------------------------------------------------------------
# settings.tcl
# Layout settings of the block, by stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

# Thread count from make, so that runs repeat on the cores given
set THREADS            [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set PLATFORM_DIR       $::env(PLATFORM_DIR)
set TECH_LEF           $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SITE               asap7sc7p5t
set TAP_CELL           TAPCELL_ASAP7_75t_R
set SCAN_GATE          AND2x2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline: cells, taps and macros over the core. The die is derived from the
# synthesized netlist until RTL freeze, and then written into DIE_AREA. It
# was fixed at RTL freeze and never grows.
set CORE_UTILIZATION   56.0
set CORE_ASPECT        1.05
set CORE_MARGIN        1.08
set DIE_AREA           {0 0 171.936 179.280}

# Snap of the core sides: sites and vertical tracks across, rows and M4
# tracks up, so that macros, pins and rows share one grid.
set GRID_X             0.432
set GRID_Y             2.160

# Macros
set MACRO_HALO         2.0
set CHANNEL_WIDTH      12.0
set LOCAL_DENSITY      0.60

# Height of the stream bank's south edge, frozen with the pins in release
# 2.0 (empty to derive it from the north band)
set BANK_Y             8.640
set INGRESS_MIN_WIDTH  8.0
set LINK_MIN_WIDTH     10.0

# Macro roles, found by master and instance name
set STREAM_MACRO       fakeram_256x64
set STREAM_PATTERN     {u_ram_s([0-9])_(lo|hi)}
set DESC_MACRO         fakeram7_256x32
set DESC_PATTERN       {u_desc_bank_([ab])}
set CROSSING_MACRO     fakeregfile_128x64
set CROSSING_PATTERN   {u_ram_(lo|hi)}

# Unit instances whose cells set the strips beside the macros
set INGRESS_UNIT       u_ingress
set RATE_UNIT          u_rate_loop
set SCHEDULER_UNIT     u_scheduler
set LINK_UNIT          u_link

# Pins: edge, layer and groups in order along the edge (south to north,
# west to east). Buses are laid out in bit order inside each group.
set PIN_PITCH          0.384
set PINS_WEST          {ing_tsync ing_valid ing_sop ing_eop ing_ready core_clk core_rst_n ing_data}
set PINS_EAST          {phy_lane0 phy_lane1 lnk_clk lnk_rst_n phy_lane2 phy_lane3}
set PINS_NORTH_TEST    {scan_in scan_clk scan_mode scan_en scan_core_pulses scan_lnk_pulses scan_out}
set PINS_NORTH_APB     {apb_addr apb_sel apb_enable apb_write apb_prot apb_strb pclk apb_rst_n apb_wdata apb_ready apb_slverr irq apb_rdata}
set PIN_LAYER_WEST     M4
set PIN_LAYER_EAST     M4
set PIN_LAYER_NORTH    M5

# Routing layers: signals and clocks on M2 to M7, M8 and M9 for power only
set SIGNAL_LAYERS      M2-M7
set CLOCK_LAYERS       M4-M7

# Taps: the kit allows 30 um from a cell to a tap along each well. Taps
# repeat every two distances in a row and alternate between rows, so no
# site is more than one distance from a tap in its own row.
set TAP_DISTANCE       15.0
set TAP_REACH          30.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set RAIL_WIDTH         0.018
set M5_STRAP           {width 0.120 spacing 0.072 pitch  5.4 offset 1.5}
set M6_STRAP           {width 0.288 spacing 0.096 pitch 10.8 offset 1.5}
set M7_STRAP           {width 0.544 spacing 0.160 pitch 21.6 offset 3.0}
set M8_STRAP           {width 1.600 spacing 2.000 pitch 21.6 offset 3.0}
set M9_STRAP           {width 1.600 spacing 2.000 pitch 21.6 offset 6.0}

# Over the SRAMs the straps are denser and reach M7, since each macro draws
# its whole current through its M4 bars. M6 is the only horizontal layer
# free above a macro, so its straps there are the narrowest that the kit
# allows for a grid: at 0.288 um a strap pair took the tracks that a clock
# trunk needed at the edge of u_ram_s3_hi, and at twice the pitch the drop
# at the crossing-buffer SRAMs rose from 11.1 to 18.0 mV.
set MACRO_M5_STRAP     {width 0.120 spacing 0.072 pitch  2.7 offset 0.6}
set MACRO_M6_STRAP     {width 0.160 spacing 0.096 pitch  5.4 offset 1.5}
set MACRO_M7_STRAP     {width 0.544 spacing 0.160 pitch  5.4 offset 1.5}

# Cut pitches that keep pdngen's via arrays within the kit's cut spacing
set CUT_PITCH_M6_M7    0.078
set CUT_PITCH_M7_M8    0.078
set CUT_PITCH_M8_M9    0.114

# Resistance of the power-only layers, which the platform leaves at zero
set M8_RESISTANCE      8.4e-3
set M9_RESISTANCE      8.9e-3

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Twin of each flop that may be swapped. Reset synchronizer stages have an
# asynchronous reset and no twin, so they stay plain.
set SCAN_TWINS {
    DFFHQNx1_ASAP7_75t_R    SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R    SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R    SDFHx3_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_R    SDFLx1_ASAP7_75t_R
    DFFLQNx2_ASAP7_75t_R    SDFLx2_ASAP7_75t_R
    DFFLQNx3_ASAP7_75t_R    SDFLx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L    SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L    SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L    SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L    SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L    SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L    SDFLx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL   SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL   SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL   SDFHx3_ASAP7_75t_SL
    DFFLQNx1_ASAP7_75t_SL   SDFLx1_ASAP7_75t_SL
    DFFLQNx2_ASAP7_75t_SL   SDFLx2_ASAP7_75t_SL
    DFFLQNx3_ASAP7_75t_SL   SDFLx3_ASAP7_75t_SL
}

# Clock roots and their functional clock ports: a flop belongs to the domain
# whose root, or else whose port, its clock pin traces back to
set CLOCK_ROOTS {
    core u_core_occ core_clk
    lnk  u_lnk_occ  lnk_clk
    pclk u_pclk_mux pclk
}
set SCAN_CHAINS        {core 12 lnk 2 pclk 2}

# The pulse-count registers load their ports at every edge of the pclk tree,
# shift included, so the controllers see the tester's counts; they stay plain.
set SCAN_PLAIN         {u_registers.core_pulses* u_registers.lnk_pulses*}
set SCAN_ENABLE        scan_en
set SCAN_IN            scan_in
set SCAN_OUT           scan_out

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups for a metal-only ECO on a grid of columns by rows over the core. A
# grid point on a macro or its halo moves straight out to the nearest free
# place. Each group holds the kinds that release 1.2's patch used, a scan
# flop that stays off the chains, and the tie cell that holds every input.
set SPARE_PREFIX       spare_
set SPARE_GRID         {6 7}
set SPARE_REACH        25.0
set SPARE_CLEARANCE    1.0
set SPARE_TIE          TIELOx1_ASAP7_75t_R
set SPARE_CELLS {
    SDFHx1_ASAP7_75t_R
    OR2x2_ASAP7_75t_R   OR2x2_ASAP7_75t_R   OR2x2_ASAP7_75t_R   OR4x1_ASAP7_75t_R
    INVx1_ASAP7_75t_R   INVx1_ASAP7_75t_R   BUFx2_ASAP7_75t_R
    AND2x2_ASAP7_75t_R  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R  XOR2x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set PLACE_DENSITY      0.62
set PLACE_SEED         1
set DONT_USE           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx* ICG*}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is that of the thin layers.
# Trunks are routed on M5 and above, with 19 ohm/um.
set CLOCK_RC_LAYER     M5
set CLOCK_BUFFERS      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CLOCK_ROOT_BUFFER  BUFx16f_ASAP7_75t_SL
set CLOCK_MAX_SKEW     40
set CLOCK_MAX_SLEW     60
# Double spacing only. The router cannot draw double-width wires on this
# kit's layers and wrote them at the least width without the rule's spacing.
set TRUNK_NDR          {width *1 spacing *2}

# Macro clock pins join the tree one level above the register leaves, so
# they are clocked ahead of the flops that feed them, which buys hold at
# the macro inputs out of their setup slack.
set MACRO_CLOCK_PINS   {clk wclk rclk}
set MACRO_CLOCK_LEAD   {15 40}

# The core tree is padded on the functional leg up to the router's
# insertion delay, at the slow corner. A pad is about 20 ps there.
set CORE_ROOT          u_core_occ
set FUNCTIONAL_GATE    u_functional_gate
set CORE_INSERTION     350.0
set PAD_BUFFER         BUFx4_ASAP7_75t_SL
set PAD_DELAY          20.0
set PAD_LIMIT          6

# The West-port registers hang on a branch of their own from the core root,
# padded to lead the registers' mean at FF by the offset that the
# specification derives. A pad took 14.8 ps at FF in run 43.
set WEST_ROOT          west_clock_root
set WEST_OFFSET        50.0
set WEST_PAD_DELAY     15.0

# Port buffers added after the scan stitch
set SCAN_CLOCK         scan_clk
set PORT_BUFFER        BUFx2_ASAP7_75t_R

# Hold repair may use the delay cells that the platform bars
set HOLD_CELLS         {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set HOLD_MARGIN        15
set SETUP_MARGIN       0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set ROUTE_ADJUSTMENT   0.25

# M6 is the only horizontal layer over the SRAM pin edges and under the
# clock trunks there, and 25 % left it one track short on some placements
set ROUTE_ADJUSTMENT_M6 0.15
set ANTENNA_DIODE      {}
set ANTENNA_MARGIN     10
set ROUTE_SEED         0

# Hold margin on extracted routes: the sign-off extraction read within
# 2.1 ps of the flow's own, and timing inside the router costs a few more
set ROUTED_HOLD_MARGIN 8

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# Fill every row gap, decap first, so that the deck sees continuous wells.
# Each gap takes fill of its neighbours' threshold implant, so every
# threshold that synthesis uses needs its own set.
set FILL_CELLS         {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend FILL_CELLS ${cell}_ASAP7_75t_$vt
    }
}
set EXTRACTION_RULES   $PLATFORM_DIR/rcx_patterns.rules
