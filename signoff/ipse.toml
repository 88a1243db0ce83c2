include = ["signoff/ipse.limits.toml", "signoff/ipse_common.toml"]
design = "design.json"

[files]
synth = "build/ipse/1_synth.v"
odb = "build/ipse/6_final.odb"
gds = "build/ipse/6_final.gds"
