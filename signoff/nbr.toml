include = ["signoff/nbr.limits.toml", "signoff/nbr.common.toml"]
design = "design.json"

[files]
synth = "build/nbr/synth.v"
def = "build/nbr/final.def"
gds = "build/nbr/final.gds"

# HAND-OFF VIEWS
# The text views of make views; GDS, netlist and SPEF stay build outputs.
[[rebuilt]]
committed = "views/*.lef"
built = "build/nbr/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/nbr/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/nbr/views/*.sdc"

[[rebuilt]]
committed = "views/*.rst"
built = "build/nbr/views/*.rst"

[[rebuilt]]
committed = "views/*.txt"
built = "build/nbr/views/*.txt"

[[rebuilt]]
committed = "views/nbr_black_box.v"
built = "build/nbr/views/nbr_black_box.v"
