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

# The receive ports' input and hold buffers sit in the rows between the
# core's west edge and the decoder column (scripts/outline.py, RX_GAP). Up to
# run 025 the decoders stood on the core edge, so a top input buffer could
# only be placed in a lane channel and its wires ran up to 65 um along the
# 2.16 um margin (two M6 shorts at u_dec2's edge, runs 023 and 024); run 025
# kept those nets as bare port-to-pin wires, which left the ports without a
# buffer and without hold repair.
