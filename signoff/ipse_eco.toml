include = ["signoff/ipse_eco.limits.toml", "signoff/ipse_common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/ipse_eco/1_synth.v"
odb = "build/ipse_eco/6_final.odb"
gds = "build/ipse_eco/6_final.gds"

# FROZEN
# The base revision's final database is the start. Its clock tree, cell
# places, ports, pins and outline stay; the new P5 flop is the one sink that
# the clock tree gains.
[frozen]
start = "build/ipse/6_final.odb"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
except = ["u_sa.p5_count_stop$_DFF_P_"]
reason = "the ECO's one new flop joins the P5 clock leaf of u_sa.p5_sa_invalid"

# ECO SIZE
# At most 250 instances added or moved, counted against the base database
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 250
