# ============================================================================
# pins.tcl : port sides by interface
# ============================================================================

# The closed design and a speed grade keep the released pins, which
# PIN_FILE places one by one
if {[info exists ::env(PIN_FILE)]} {
    source $::env(PIN_FILE)
} else {
    set middle [expr {$width / 2}]
    set clock_west [expr {$middle - $CLOCK_PIN_SPAN / 2}]
    set clock_east [expr {$middle + $CLOCK_PIN_SPAN / 2}]

    # Sides by port name: streams west to east, bus and test on the south edge
    set sides [list \
        {^(src|recon)_}                  "left:*" \
        {^ec_}                           "right:*" \
        {^(clk|rst_n)$}                  "bottom:$clock_west-$clock_east" \
        {^(apb_|irq$|pclk$|presetn$)}    "bottom:$clock_east-$width" \
        {^scan_}                         "bottom:0-$clock_west"]

    set groups [dict create]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set region ""
        foreach {pattern side} $sides {
            if {[regexp $pattern $name]} {
                set region $side
                break
            }
        }
        if {$region eq ""} {
            error "port $name has no side"
        }
        dict lappend groups $region $name
    }

    dict for {region names} $groups {
        set_io_pin_constraint -pin_names $names -region $region
    }
    place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V
}
