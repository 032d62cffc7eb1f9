# ==============================================================================
# pins.tcl
# Top-level pin sides
# ==============================================================================

# Receive lane k sits beside the receive pins of u_deck, so every lane has the
# same short path into its decoder. Transmit lane k leaves through the channel
# above u_deck.
for {set lane 0} {$lane < 4} {incr lane} {
    set decoder [$block findInst u_dec$lane]
    set y0 1e9
    set y1 -1e9
    foreach iterm [$decoder getITerms] {
        if {[string match rx_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
            set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
        }
    }
    set_io_pin_constraint -pin_names [get_ports dsp_rx${lane}_*] \
        -region left:[expr {$y0 - $rx_pin_margin}]-[expr {$y1 + $rx_pin_margin}]
    lassign [lindex $outline(lane_channels) $lane] x0 channel_y0 x1 channel_y1
    set_io_pin_constraint -pin_names [get_ports dsp_tx${lane}_*] -region left:$channel_y0-$channel_y1
}

# Host streams leave on the south part of the east edge, beside the band.
lassign $outline(band) band_x0 band_y0 band_x1 band_y1
set_io_pin_constraint -pin_names [get_ports {ing_* egr_* req_*}] -region right:$band_y0-$band_y1

lassign $outline(spine) spine_x0 spine_y0 spine_x1 spine_y1
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_*}] -region top:$spine_x0-$spine_x1

# A receive port feeds its decoder pin across the 2.16 um margin west of the
# decoder column, and the decoder buffers its own inputs. A top-level input
# buffer can only be placed in a lane channel, so its two wires ran up to
# 65 um along that margin and left two M6 shorts at u_dec2's edge after
# detailed route (runs 023 and 024). The receive nets are kept as single
# port-to-pin wires.
foreach bterm [$block getBTerms] {
    if {[string match dsp_rx* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
    }
}
