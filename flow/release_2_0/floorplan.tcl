source flow/release_2_0/setup.tcl

# NETLIST
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints
set block [ord::get_db_block]

# Synthesis buffered for its own wire estimate; placement buffers again from real distances.
remove_buffers

# OUTLINE
# An L around the planner's notch in the northeast corner. Sizes are whole sites (0.48 um) across
# and whole rows (3.78 um) up.
set width 3550.08          ;# 7396 sites
set height 2120.58         ;# 561 rows
set notch_x 2366.88        ;# 4931 sites, two thirds of the width
set notch_y 1273.86        ;# 337 rows, 60% of the height
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
initialize_floorplan -die_area $outline -core_area $outline -site CoreSite

# TRACKS
# Metal1 to Metal5 on the cells' own grid: the site width across and a ninth of a row up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# MACROS
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    if {[dict size $found] != $count} {
        error "found [dict size $found] instances of $master, not $count"
    }
    return $found
}

proc place_row {macros order x gaps y orient} {
    foreach index $order gap [concat $gaps 0] {
        set inst [dict get $macros $index]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $inst setPlacementStatus FIRM
        set x [expr {0.48 * round(($x + [[$inst getMaster] getWidth] / 1000.0 + $gap) / 0.48)}]
    }
}

# Two rows of four spectrum SRAMs span the lower band. The south row is mirrored so that its pins
# face north, and the north row faces south, both into the channel that holds the FFT engine and
# the crossbar. Each pass reads one buffer and writes its partner, so S0 and B0 (south) face S1
# and B1 (north) across the channel. The gaps share the width left by the macros after the count
# of nets that cross each row there: about 700 cross the north row, nearly all through its two
# western gaps, and about 130 the south row. The north row stands as high as the halo under the
# notch allows, which leaves the engine's channel 517.82 um.
set spectrum [find_macros RM_IHPSG13_1P_1024x64_c2_bm_bist {u_spec\\?\[(\d)\\?\]} 8]
set edge_clearance 40.32   ;# 84 sites
place_row $spectrum {0 1 4 5} $edge_clearance {110.40 110.40 110.40} 41.58 MX   ;# 11 rows up
place_row $spectrum {2 3 6 7} $edge_clearance {120.00 131.04 80.16} 895.86 R0   ;# 237 rows up

# The four reference SRAMs form a 2 x 2 group in the upper left, beside the pixel input on the
# west edge. The lower pair is mirrored so that both pairs face the group's own channel, which
# holds the window, the means and the reference side of the crossbar. The upper pair keeps its halo
# from the top edge, and the channel keeps its 262.26 um.
set reference [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist {u_ref\\?\[(\d)\\?\]} 4]
place_row $reference {0 1} $edge_clearance {80.16} 1886.22 R0   ;# 499 rows up
place_row $reference {2 3} $edge_clearance {80.16} 1432.62 MX   ;# 379 rows up

# Every macro lies inside the L, clear of its edges and of every other macro by a halo.
set halo 40.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$v / 1000.0} }] x0 y0 x1 y1
    set top_limit [expr {$x1 > $notch_x - $halo ? $notch_y : $height}]
    if {$x0 < $halo || $y0 < $halo || $x1 > $width - $halo || $y1 > $top_limit - $halo} {
        error "[$inst getName] lies within $halo um of the outline"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax]) / 1000.0}]
        set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax]) / 1000.0}]
        if {$gap_x < 2 * $halo && $gap_y < 2 * $halo} {
            error "[$inst getName] and [$other getName] are closer than two halos"
        }
    }
}

# KEEP-OUTS
# No rows within a halo of a macro, and no slivers between a halo and the outline. Gaps between
# the macros of a row lose their rows over the whole width and height too, since cells there would
# crowd the vertical wires that cross the row.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
set reach [expr {round(($halo + 3.78) * 1000)}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set near [$other getBBox]
        set gap [expr {([$near xMin] - [$box xMax]) / 1000.0}]
        if {[$near yMin] != [$box yMin] || $gap <= 0 || $gap >= 4 * $halo} continue
        foreach row [$block getRows] {
            set piece [$row getBBox]
            if {[$piece xMin] >= [$box xMax] && [$piece xMax] <= [$near xMin]
                && [$piece yMin] >= [$box yMin] - $reach && [$piece yMax] <= [$box yMax] + $reach} {
                odb::dbRow_destroy $row
            }
        }
    }
}

# OUTLINE EDGES
# A cell's wells and implants reach 0.24 um past its sides, so no cell may stand in the outermost
# site of a row at the west, east or notch edge. The top row of the upper band lies on the north
# edge, where half of its outer rail would lie outside the outline: it holds no cell, and the grid
# leaves out that rail. The rows themselves stay, since the chip has integrated their extent as the
# block's core. The blockages hold through every placement.
set site 0.48
set row 3.78
foreach box [list \
    [list 0 0 $site $height] \
    [list [expr {$width - $site}] 0 $width $notch_y] \
    [list [expr {$notch_x - $site}] $notch_y $notch_x $height] \
    [list 0 [expr {$height - $row}] $notch_x $height]] {
    lassign [lmap value $box { expr {round($value * 1000)} }] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# PINS
# Pixel stream on the west edge at the height of the reference channel, planner ports on the two
# inner edges of the notch next to the motion fit, and clocks, resets, register and test ports on
# the south edge under the gaps of the south SRAM row. Pins lie on Metal2 along horizontal edges
# and on Metal3 along vertical ones.
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

# A pin is 0.72 um long and lies wholly inside the outline; inward gives the side of the die.
proc place_pin_row {names layer x y step inward} {
    set count [llength $names]
    set k 0
    foreach name $names {
        set offset [expr {($k - ($count - 1) / 2.0) * $step}]
        incr k
        if {$layer eq "Metal2"} {
            set location [list [expr {0.48 * round(($x + $offset) / 0.48)}] [expr {$y + 0.36 * $inward}]]
            set size {0.2 0.72}
        } else {
            set location [list [expr {$x + 0.36 * $inward}] [expr {0.42 * round(($y + $offset) / 0.42)}]]
            set size {0.72 0.2}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
}

proc gap_centre {west east} {
    expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2000.0}
}

set pixel_ports [ports_in_order {pix_clk pix_rst_n pix_tvalid pix_tready pix_tlast pix_tuser pix_tdata[*]}]
set reference_channel [expr {([[[dict get $reference 0] getBBox] yMin] + [[[dict get $reference 2] getBBox] yMax]) / 2000.0}]
place_pin_row $pixel_ports Metal3 0 $reference_channel 2.52 1

set plan_in_ports [ports_in_order {plan_in_valid plan_in_ready plan_in_data[*]}]
place_pin_row $plan_in_ports Metal2 [expr {$notch_x + 80.0}] $notch_y 1.92 -1
set plan_out_ports [ports_in_order {plan_out_valid plan_out_ready plan_out_data[*]}]
place_pin_row $plan_out_ports Metal3 $notch_x [expr {$notch_y + 70.0}] 1.68 -1

set register_ports [ports_in_order {axil_awvalid axil_awready axil_awaddr[*] axil_wvalid axil_wready
    axil_wdata[*] axil_wstrb[*] axil_bvalid axil_bready axil_bresp[*] clk_core rst_core_n axil_clk axil_rst_n
    axil_arvalid axil_arready axil_araddr[*] axil_rvalid axil_rready axil_rdata[*] axil_rresp[*] irq}]
place_pin_row $register_ports Metal2 [gap_centre [dict get $spectrum 1] [dict get $spectrum 4]] 0 0.96 1
set test_ports [ports_in_order {test_mode scan_en mbist_en mbist_done mbist_fail scan_in[*] scan_out[*]}]
place_pin_row $test_ports Metal2 [gap_centre [dict get $spectrum 0] [dict get $spectrum 1]] 0 1.92 1

save_stage 1_floorplan
