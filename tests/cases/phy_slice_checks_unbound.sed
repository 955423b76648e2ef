# Bind the update checks of a PHY view to a pin that the slice does not have
s/related_pin : "upd_clk";/related_pin : "upd_strobe";/
