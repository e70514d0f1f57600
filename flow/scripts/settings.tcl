# ==============================================================================
# settings.tcl  Floorplan and flow settings of the qru block
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is fixed at RTL freeze (Specification, section on the physical
# plan): run 012's synthesis at 53% utilization and a 3:2 aspect gave core
# 258.444 x 172.260 um (4,786 sites by 638 rows) and die 261.900 x 175.500 um.
# The floorplan takes these as constants and no longer derives them.
set core_width       258.444
set core_height      172.260
set utilization      0.53
set aspect           1.5
set core_margin_x    1.728
set core_margin_y    1.620
set site             asap7sc7p5t

# Macros
set macro_halo       2.0
set pin_channel      12.0
set min_channel      10.0
set macro_masters    {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

# Pins
set pin_layer_h      M4
set pin_layer_v      M5
set south_span       40.0

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

set clock_buffer           BUFx12f_ASAP7_75t_L
set clock_branch_buffer    BUFx16f_ASAP7_75t_L
set clock_branch_size      45.0
set clock_trunk_depth      4
set clock_tap_fanout       12
set clock_leaf_span        40.0
set clock_pad_buffer       BUFx4f_ASAP7_75t_L
set clock_pad_step         20.0
set clock_balance_rounds   3
set hold_margin            10
# The route stage repairs hold and slew with wider margins than the tree
# stage, since its estimates fall short of the extracted figures. Run 019's
# hold repair at global route reached +10.0 ps at FF, the incremental route
# after it +4.4 ps, and the extracted parasitics -8.5 ps on 52 endpoints:
# 18.5 ps of estimate error, so 25 ps leaves about 6 ps. Its slew repair at a
# 10% margin (288 ps) left 121 pins at SS above the 320 ps limit once
# extracted, most at 330 to 350 ps on nets of 9 to 72 loads that the repair
# had buffered, so up to 20% of estimate error: 25% aims at 240 ps.
# Run 020 at 25% still left 45 pins at SS from 323 to 364 ps on twelve
# nets, nine of them placement's BUFx2 and BUFx3 driving 1 to 12 loads over
# 83 to 184 um and one a BUFx6f whose 70 loads see 2.3 times its output
# slew, so the estimate fell up to a third short there. 40% aims at 192 ps.
set route_hold_margin      25
set route_slew_margin      40
set hold_buffers           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set repair_tns             0
set cts_setup_iterations   300
set route_setup_iterations 300
set route_hold_buffers     5
set route_displacement     {400 40}

# ECO on the routed database
set eco_setup_iterations   100
set eco_hold_buffers       1
set eco_end_iteration      20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set min_layer        M2
set max_layer        M7
set clock_min_layer  M4
set reserved_layer   M7
set reserved_every   3
# Capacity held back from global route on each layer. Over the R banks only
# M6 runs east to west, and with M4 to M7 at 0.25 the global route of run 011
# overflowed in 550 gcells, 396 of them over those two macros. On run 011's
# tree database these values routed without overflow after 24 extra
# iterations (run 011 at 0.25: 671 overflows after 105), and M6 lost 12% to
# the power straps instead of 32%.
set layer_adjustments {M2 0.50 M3 0.30 M4 0.15 M5 0.20 M6 0.05 M7 0.20}
set route_threads    8
# The detailed router runs on fewer threads than global route, so that its
# peak memory leaves a quarter of the machine's 47 GB free: run 020's router
# peaked at 46.7 GB on 8 threads.
set detail_route_threads 6

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The fractional drives (*xp*, *x1p*) are weak: synthesized with them, the
# block placed at -62.6 ps and -30.5 ns after repair against +0.2 ps without
# them, for 4% less area (flow run xp on commit 3f1d370). Hold repair frees
# its delay cells by name.
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops and clock gates enter only by the scan stage and the wrapper.
# DFFHQx4 has no scan twin.
lappend dont_use     SDF* ICG* DFFHQx4_ASAP7*

# Regular-Vt cells are read only as the constraints' port driver, and no RVT
# layout is read, so none can be placed.
lappend dont_use     *_ASAP7_75t_R
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25
set scan_chains      8
set scan_window      10.0
set slvt_limit       0.28
set filler_masters   {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set place_density    0.60
# Sites kept free on each side of a cell at every legalization. Run 019
# padded by one site, since run 014's router had left 20,827 of its 43,454
# first-pass markers on M2, where the pins are reached, and the legalizer
# had abutted a third of the neighbouring cells. The first pass then left
# 44,076 markers (10,404 end-of-line keep-out on M2 against 10,602) and
# iteration 1 8,040 against 8,147, for 1.1% more wire after legalization
# and 671 more hold buffers at global route. The padding is therefore off.
# (Its database's V1 enclosure hits at sign-off came from the ECO's lost
# patches, not from the padding: runs/019.)
set detail_padding   0
set threads          4
