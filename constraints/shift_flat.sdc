# mrc scan shift mode for flat timing with the kit's Liberty

source constraints/shift.sdc

# Scan enable left free
# The kit's ICG cells carry when : "(ENA) + (!ENA * SE)" on their CLK to GCLK arcs,
# and with SE held at 1 OpenSTA passes no clock through any gate. shift.sdc alone thus
# leaves every gated chain flop, and every flop that shifts from one, untimed (315 of
# 7,912 chain inputs timed in run r11). scan_en is freed here, as in the flow's own
# reports, and the gates then pass the clock.
unset_case_analysis [get_ports scan_en]

# scan_en settles before the first shift edge and stays high for the whole shift, so
# none of its own paths is a shift path. Timed free, its 3 ns core budget would also
# break the 1.25 ns bound of the core to lane crossings at the lanes' gates and flops.
set_false_path -from [get_ports scan_en]
