# gtc_deframer_compact layout settings

# Outline
# 5,532 sites by 465 rows, 3,299,975 um2 of die, the largest 2:1 outline under 3,300,000 um2 after rounding to
# whole sites and rows.
set die_sites 5532
set die_rows 465
set aspect_ratio [expr {(5532 * 0.46 + 2 * $core_margin_x) / (465 * 2.72 + 2 * $core_margin_y)}]
set utilization 0.60
set die_area_max 3300000
set die_width_range {2516 2565}

# South row
set counter_side west
set counter_orient R0

# Pins in revision A's order
set pin_order_def [expr {[info exists ::env(PIN_ORDER_DEF)] ? $::env(PIN_ORDER_DEF) : ""}]
