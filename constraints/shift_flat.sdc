# mrc scan shift mode for flat timing with the kit's Liberty

source constraints/shift.sdc

# Scan enable left free
# The kit's ICG cells carry when : "(ENA) + (!ENA * SE)" on their CLK to GCLK arcs,
# and with SE held at 1 OpenSTA passes no clock through any gate. shift.sdc alone thus
# leaves every gated chain flop, and every flop that shifts from one, untimed. scan_en
# is freed here, as in the flow's own reports, and the gates then pass the clock.
unset_case_analysis [get_ports scan_en]

# Port budgets again
# at_mean_arrival takes its reference register among those that the clock reaches, so
# with scan_en held it left out every gated register: mon_clk3's reference fell from
# 74 to 31 ps, and the four monitor chain heads read up to 32 ps of hold miss that the
# ports do not have. The budget lines of shift.sdc are read again with the gates open.
# They end in scan_ports.sdc, which holds scan_en again.
set shift_file [open constraints/shift.sdc]
set shift_text [read $shift_file]
close $shift_file
if {![regexp {\n(# Port drive and load\n.*\nsource constraints/scan_ports.sdc\n)} $shift_text -> budgets]} {
  error "shift_flat.sdc: no port budget section in constraints/shift.sdc"
}
eval $budgets
unset_case_analysis [get_ports scan_en]

# scan_en settles before the first shift edge and stays high for the whole shift, so
# none of its own paths is a shift path. Timed free, its 3 ns core budget would also
# break the 1.25 ns bound of the core to lane crossings at the lanes' gates and flops.
set_false_path -from [get_ports scan_en]
