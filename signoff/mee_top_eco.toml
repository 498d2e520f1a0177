include = "signoff/mee_top.limits.toml"
design = "designs/mee_top_eco.json"

# Give the timing and layout checks time for eight slices at three corners
patience = 3

[files]
synth = "build/mee_top/synth/mee_top.v"
def = "build/mee_top/eco/mee_top.def"
# The base's top streamed again with the revised slice merged in
gds = "build/eco/mee_top/gds/mee_top.gds"

# The revision changes the slice alone, and the top is signed off again on
# the revised slice's views without a new layout of its own. Sign-off refuses
# a start that equals the final DEF, so the base's routed netlist stands in.
# Placement and wires go unchecked, because the DEF is the base's own file.
[frozen]
start = "build/mee_top/eco/mee_top.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "every ECO of the revision keeps the slice's ports, so the top's cells and connections stay as in the base"

# Ports that the specification leaves to the implementation: scan chain
# ends, clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/mee_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_top_shift.sdc"]

[[macro]]
name = "mee_slice"
# The revised slice's abstract, GDS and timing views
lef = "build/eco/mee_slice/views/mee_slice.lef"
gds = "build/eco/mee_slice/gds/mee_slice.gds"
lib = { slow = "build/eco/mee_slice/views/mee_slice_slow.lib", typical = "build/eco/mee_slice/views/mee_slice_typical.lib", fast = "build/eco/mee_slice/views/mee_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Each rail is fed under 16 um bumps on its own 50 um grid, the two grids
# half a pitch apart, at three points along each M9 strap of the rail under a
# bump. The points come from make power-sources-top on the routed layout.
[power]
sources.VDD = [
  ["M9", 9.200, 19.000],
  ["M9", 9.200, 25.000],
  ["M9", 9.200, 31.000],
  ["M9", 59.200, 19.000],
  ["M9", 59.200, 25.000],
  ["M9", 59.200, 31.000],
  ["M9", 109.200, 19.000],
  ["M9", 109.200, 25.000],
  ["M9", 109.200, 31.000],
  ["M9", 159.200, 19.000],
  ["M9", 159.200, 25.000],
  ["M9", 159.200, 31.000],
  ["M9", 209.200, 19.000],
  ["M9", 209.200, 25.000],
  ["M9", 209.200, 31.000],
  ["M9", 259.200, 19.000],
  ["M9", 259.200, 25.000],
  ["M9", 259.200, 31.000],
  ["M9", 309.200, 19.000],
  ["M9", 309.200, 25.000],
  ["M9", 309.200, 31.000],
  ["M9", 359.200, 19.000],
  ["M9", 359.200, 25.000],
  ["M9", 359.200, 31.000],
  ["M9", 409.200, 19.000],
  ["M9", 409.200, 25.000],
  ["M9", 409.200, 31.000],
  ["M9", 459.200, 19.000],
  ["M9", 459.200, 25.000],
  ["M9", 459.200, 31.000],
  ["M9", 509.200, 19.000],
  ["M9", 509.200, 25.000],
  ["M9", 509.200, 31.000],
  ["M9", 559.200, 19.000],
  ["M9", 559.200, 25.000],
  ["M9", 559.200, 31.000],
  ["M9", 609.200, 19.000],
  ["M9", 609.200, 25.000],
  ["M9", 609.200, 31.000],
  ["M9", 659.200, 19.000],
  ["M9", 659.200, 25.000],
  ["M9", 659.200, 31.000],
  ["M9", 709.200, 19.000],
  ["M9", 709.200, 25.000],
  ["M9", 709.200, 31.000],
  ["M9", 759.200, 19.000],
  ["M9", 759.200, 25.000],
  ["M9", 759.200, 31.000],
  ["M9", 809.200, 19.000],
  ["M9", 809.200, 25.000],
  ["M9", 809.200, 31.000],
  ["M9", 859.200, 19.000],
  ["M9", 859.200, 25.000],
  ["M9", 859.200, 31.000],
  ["M9", 909.200, 19.000],
  ["M9", 909.200, 25.000],
  ["M9", 909.200, 31.000],
  ["M9", 959.200, 19.000],
  ["M9", 959.200, 25.000],
  ["M9", 959.200, 31.000],
  ["M9", 1009.200, 19.000],
  ["M9", 1009.200, 25.000],
  ["M9", 1009.200, 31.000],
  ["M9", 1059.200, 19.000],
  ["M9", 1059.200, 25.000],
  ["M9", 1059.200, 31.000],
  ["M9", 9.200, 69.000],
  ["M9", 9.200, 75.000],
  ["M9", 9.200, 81.000],
  ["M9", 59.200, 69.000],
  ["M9", 59.200, 75.000],
  ["M9", 59.200, 81.000],
  ["M9", 109.200, 69.000],
  ["M9", 109.200, 75.000],
  ["M9", 109.200, 81.000],
  ["M9", 159.200, 69.000],
  ["M9", 159.200, 75.000],
  ["M9", 159.200, 81.000],
  ["M9", 209.200, 69.000],
  ["M9", 209.200, 75.000],
  ["M9", 209.200, 81.000],
  ["M9", 259.200, 69.000],
  ["M9", 259.200, 75.000],
  ["M9", 259.200, 81.000],
  ["M9", 309.200, 69.000],
  ["M9", 309.200, 75.000],
  ["M9", 309.200, 81.000],
  ["M9", 359.200, 69.000],
  ["M9", 359.200, 75.000],
  ["M9", 359.200, 81.000],
  ["M9", 409.200, 69.000],
  ["M9", 409.200, 75.000],
  ["M9", 409.200, 81.000],
  ["M9", 459.200, 69.000],
  ["M9", 459.200, 75.000],
  ["M9", 459.200, 81.000],
  ["M9", 509.200, 69.000],
  ["M9", 509.200, 75.000],
  ["M9", 509.200, 81.000],
  ["M9", 559.200, 69.000],
  ["M9", 559.200, 75.000],
  ["M9", 559.200, 81.000],
  ["M9", 609.200, 69.000],
  ["M9", 609.200, 75.000],
  ["M9", 609.200, 81.000],
  ["M9", 659.200, 69.000],
  ["M9", 659.200, 75.000],
  ["M9", 659.200, 81.000],
  ["M9", 709.200, 69.000],
  ["M9", 709.200, 75.000],
  ["M9", 709.200, 81.000],
  ["M9", 759.200, 69.000],
  ["M9", 759.200, 75.000],
  ["M9", 759.200, 81.000],
  ["M9", 809.200, 69.000],
  ["M9", 809.200, 75.000],
  ["M9", 809.200, 81.000],
  ["M9", 859.200, 69.000],
  ["M9", 859.200, 75.000],
  ["M9", 859.200, 81.000],
  ["M9", 909.200, 69.000],
  ["M9", 909.200, 75.000],
  ["M9", 909.200, 81.000],
  ["M9", 959.200, 69.000],
  ["M9", 959.200, 75.000],
  ["M9", 959.200, 81.000],
  ["M9", 1009.200, 69.000],
  ["M9", 1009.200, 75.000],
  ["M9", 1009.200, 81.000],
  ["M9", 1059.200, 69.000],
  ["M9", 1059.200, 75.000],
  ["M9", 1059.200, 81.000],
  ["M9", 9.200, 119.000],
  ["M9", 9.200, 125.000],
  ["M9", 9.200, 131.000],
  ["M9", 59.200, 119.000],
  ["M9", 59.200, 125.000],
  ["M9", 59.200, 131.000],
  ["M9", 109.200, 119.000],
  ["M9", 109.200, 125.000],
  ["M9", 109.200, 131.000],
  ["M9", 159.200, 119.000],
  ["M9", 159.200, 125.000],
  ["M9", 159.200, 131.000],
  ["M9", 209.200, 119.000],
  ["M9", 209.200, 125.000],
  ["M9", 209.200, 131.000],
  ["M9", 259.200, 119.000],
  ["M9", 259.200, 125.000],
  ["M9", 259.200, 131.000],
  ["M9", 309.200, 119.000],
  ["M9", 309.200, 125.000],
  ["M9", 309.200, 131.000],
  ["M9", 359.200, 119.000],
  ["M9", 359.200, 125.000],
  ["M9", 359.200, 131.000],
  ["M9", 409.200, 119.000],
  ["M9", 409.200, 125.000],
  ["M9", 409.200, 131.000],
  ["M9", 459.200, 119.000],
  ["M9", 459.200, 125.000],
  ["M9", 459.200, 131.000],
  ["M9", 509.200, 119.000],
  ["M9", 509.200, 125.000],
  ["M9", 509.200, 131.000],
  ["M9", 559.200, 119.000],
  ["M9", 559.200, 125.000],
  ["M9", 559.200, 131.000],
  ["M9", 609.200, 119.000],
  ["M9", 609.200, 125.000],
  ["M9", 609.200, 131.000],
  ["M9", 659.200, 119.000],
  ["M9", 659.200, 125.000],
  ["M9", 659.200, 131.000],
  ["M9", 709.200, 119.000],
  ["M9", 709.200, 125.000],
  ["M9", 709.200, 131.000],
  ["M9", 759.200, 119.000],
  ["M9", 759.200, 125.000],
  ["M9", 759.200, 131.000],
  ["M9", 809.200, 119.000],
  ["M9", 809.200, 125.000],
  ["M9", 809.200, 131.000],
  ["M9", 859.200, 119.000],
  ["M9", 859.200, 125.000],
  ["M9", 859.200, 131.000],
  ["M9", 909.200, 119.000],
  ["M9", 909.200, 125.000],
  ["M9", 909.200, 131.000],
  ["M9", 959.200, 119.000],
  ["M9", 959.200, 125.000],
  ["M9", 959.200, 131.000],
  ["M9", 1009.200, 119.000],
  ["M9", 1009.200, 125.000],
  ["M9", 1009.200, 131.000],
  ["M9", 1059.200, 119.000],
  ["M9", 1059.200, 125.000],
  ["M9", 1059.200, 131.000],
  ["M9", 9.200, 169.000],
  ["M9", 9.200, 175.000],
  ["M9", 9.200, 181.000],
  ["M9", 59.200, 169.000],
  ["M9", 59.200, 175.000],
  ["M9", 59.200, 181.000],
  ["M9", 109.200, 169.000],
  ["M9", 109.200, 175.000],
  ["M9", 109.200, 181.000],
  ["M9", 159.200, 169.000],
  ["M9", 159.200, 175.000],
  ["M9", 159.200, 181.000],
  ["M9", 209.200, 169.000],
  ["M9", 209.200, 175.000],
  ["M9", 209.200, 181.000],
  ["M9", 259.200, 169.000],
  ["M9", 259.200, 175.000],
  ["M9", 259.200, 181.000],
  ["M9", 309.200, 169.000],
  ["M9", 309.200, 175.000],
  ["M9", 309.200, 181.000],
  ["M9", 359.200, 169.000],
  ["M9", 359.200, 175.000],
  ["M9", 359.200, 181.000],
  ["M9", 409.200, 169.000],
  ["M9", 409.200, 175.000],
  ["M9", 409.200, 181.000],
  ["M9", 459.200, 169.000],
  ["M9", 459.200, 175.000],
  ["M9", 459.200, 181.000],
  ["M9", 509.200, 169.000],
  ["M9", 509.200, 175.000],
  ["M9", 509.200, 181.000],
  ["M9", 559.200, 169.000],
  ["M9", 559.200, 175.000],
  ["M9", 559.200, 181.000],
  ["M9", 609.200, 169.000],
  ["M9", 609.200, 175.000],
  ["M9", 609.200, 181.000],
  ["M9", 659.200, 169.000],
  ["M9", 659.200, 175.000],
  ["M9", 659.200, 181.000],
  ["M9", 709.200, 169.000],
  ["M9", 709.200, 175.000],
  ["M9", 709.200, 181.000],
  ["M9", 759.200, 169.000],
  ["M9", 759.200, 175.000],
  ["M9", 759.200, 181.000],
  ["M9", 809.200, 169.000],
  ["M9", 809.200, 175.000],
  ["M9", 809.200, 181.000],
  ["M9", 859.200, 169.000],
  ["M9", 859.200, 175.000],
  ["M9", 859.200, 181.000],
  ["M9", 909.200, 169.000],
  ["M9", 909.200, 175.000],
  ["M9", 909.200, 181.000],
  ["M9", 959.200, 169.000],
  ["M9", 959.200, 175.000],
  ["M9", 959.200, 181.000],
  ["M9", 1009.200, 169.000],
  ["M9", 1009.200, 175.000],
  ["M9", 1009.200, 181.000],
  ["M9", 1059.200, 169.000],
  ["M9", 1059.200, 175.000],
  ["M9", 1059.200, 181.000],
  ["M9", 9.200, 219.000],
  ["M9", 9.200, 225.000],
  ["M9", 9.200, 231.000],
  ["M9", 59.200, 219.000],
  ["M9", 59.200, 225.000],
  ["M9", 59.200, 231.000],
  ["M9", 109.200, 219.000],
  ["M9", 109.200, 225.000],
  ["M9", 109.200, 231.000],
  ["M9", 159.200, 219.000],
  ["M9", 159.200, 225.000],
  ["M9", 159.200, 231.000],
  ["M9", 209.200, 219.000],
  ["M9", 209.200, 225.000],
  ["M9", 209.200, 231.000],
  ["M9", 259.200, 219.000],
  ["M9", 259.200, 225.000],
  ["M9", 259.200, 231.000],
  ["M9", 309.200, 219.000],
  ["M9", 309.200, 225.000],
  ["M9", 309.200, 231.000],
  ["M9", 359.200, 219.000],
  ["M9", 359.200, 225.000],
  ["M9", 359.200, 231.000],
  ["M9", 409.200, 219.000],
  ["M9", 409.200, 225.000],
  ["M9", 409.200, 231.000],
  ["M9", 459.200, 219.000],
  ["M9", 459.200, 225.000],
  ["M9", 459.200, 231.000],
  ["M9", 509.200, 219.000],
  ["M9", 509.200, 225.000],
  ["M9", 509.200, 231.000],
  ["M9", 559.200, 219.000],
  ["M9", 559.200, 225.000],
  ["M9", 559.200, 231.000],
  ["M9", 609.200, 219.000],
  ["M9", 609.200, 225.000],
  ["M9", 609.200, 231.000],
  ["M9", 659.200, 219.000],
  ["M9", 659.200, 225.000],
  ["M9", 659.200, 231.000],
  ["M9", 709.200, 219.000],
  ["M9", 709.200, 225.000],
  ["M9", 709.200, 231.000],
  ["M9", 759.200, 219.000],
  ["M9", 759.200, 225.000],
  ["M9", 759.200, 231.000],
  ["M9", 809.200, 219.000],
  ["M9", 809.200, 225.000],
  ["M9", 809.200, 231.000],
  ["M9", 859.200, 219.000],
  ["M9", 859.200, 225.000],
  ["M9", 859.200, 231.000],
  ["M9", 909.200, 219.000],
  ["M9", 909.200, 225.000],
  ["M9", 909.200, 231.000],
  ["M9", 959.200, 219.000],
  ["M9", 959.200, 225.000],
  ["M9", 959.200, 231.000],
  ["M9", 1009.200, 219.000],
  ["M9", 1009.200, 225.000],
  ["M9", 1009.200, 231.000],
  ["M9", 1059.200, 219.000],
  ["M9", 1059.200, 225.000],
  ["M9", 1059.200, 231.000],
]
sources.VSS = [
  ["M9", 56.000, 44.000],
  ["M9", 56.000, 50.000],
  ["M9", 56.000, 56.000],
  ["M9", 106.000, 44.000],
  ["M9", 106.000, 50.000],
  ["M9", 106.000, 56.000],
  ["M9", 156.000, 44.000],
  ["M9", 156.000, 50.000],
  ["M9", 156.000, 56.000],
  ["M9", 206.000, 44.000],
  ["M9", 206.000, 50.000],
  ["M9", 206.000, 56.000],
  ["M9", 256.000, 44.000],
  ["M9", 256.000, 50.000],
  ["M9", 256.000, 56.000],
  ["M9", 306.000, 44.000],
  ["M9", 306.000, 50.000],
  ["M9", 306.000, 56.000],
  ["M9", 356.000, 44.000],
  ["M9", 356.000, 50.000],
  ["M9", 356.000, 56.000],
  ["M9", 406.000, 44.000],
  ["M9", 406.000, 50.000],
  ["M9", 406.000, 56.000],
  ["M9", 456.000, 44.000],
  ["M9", 456.000, 50.000],
  ["M9", 456.000, 56.000],
  ["M9", 506.000, 44.000],
  ["M9", 506.000, 50.000],
  ["M9", 506.000, 56.000],
  ["M9", 556.000, 44.000],
  ["M9", 556.000, 50.000],
  ["M9", 556.000, 56.000],
  ["M9", 606.000, 44.000],
  ["M9", 606.000, 50.000],
  ["M9", 606.000, 56.000],
  ["M9", 656.000, 44.000],
  ["M9", 656.000, 50.000],
  ["M9", 656.000, 56.000],
  ["M9", 706.000, 44.000],
  ["M9", 706.000, 50.000],
  ["M9", 706.000, 56.000],
  ["M9", 756.000, 44.000],
  ["M9", 756.000, 50.000],
  ["M9", 756.000, 56.000],
  ["M9", 806.000, 44.000],
  ["M9", 806.000, 50.000],
  ["M9", 806.000, 56.000],
  ["M9", 856.000, 44.000],
  ["M9", 856.000, 50.000],
  ["M9", 856.000, 56.000],
  ["M9", 906.000, 44.000],
  ["M9", 906.000, 50.000],
  ["M9", 906.000, 56.000],
  ["M9", 956.000, 44.000],
  ["M9", 956.000, 50.000],
  ["M9", 956.000, 56.000],
  ["M9", 1006.000, 44.000],
  ["M9", 1006.000, 50.000],
  ["M9", 1006.000, 56.000],
  ["M9", 1056.000, 44.000],
  ["M9", 1056.000, 50.000],
  ["M9", 1056.000, 56.000],
  ["M9", 56.000, 94.000],
  ["M9", 56.000, 100.000],
  ["M9", 56.000, 106.000],
  ["M9", 106.000, 94.000],
  ["M9", 106.000, 100.000],
  ["M9", 106.000, 106.000],
  ["M9", 156.000, 94.000],
  ["M9", 156.000, 100.000],
  ["M9", 156.000, 106.000],
  ["M9", 206.000, 94.000],
  ["M9", 206.000, 100.000],
  ["M9", 206.000, 106.000],
  ["M9", 256.000, 94.000],
  ["M9", 256.000, 100.000],
  ["M9", 256.000, 106.000],
  ["M9", 306.000, 94.000],
  ["M9", 306.000, 100.000],
  ["M9", 306.000, 106.000],
  ["M9", 356.000, 94.000],
  ["M9", 356.000, 100.000],
  ["M9", 356.000, 106.000],
  ["M9", 406.000, 94.000],
  ["M9", 406.000, 100.000],
  ["M9", 406.000, 106.000],
  ["M9", 456.000, 94.000],
  ["M9", 456.000, 100.000],
  ["M9", 456.000, 106.000],
  ["M9", 506.000, 94.000],
  ["M9", 506.000, 100.000],
  ["M9", 506.000, 106.000],
  ["M9", 556.000, 94.000],
  ["M9", 556.000, 100.000],
  ["M9", 556.000, 106.000],
  ["M9", 606.000, 94.000],
  ["M9", 606.000, 100.000],
  ["M9", 606.000, 106.000],
  ["M9", 656.000, 94.000],
  ["M9", 656.000, 100.000],
  ["M9", 656.000, 106.000],
  ["M9", 706.000, 94.000],
  ["M9", 706.000, 100.000],
  ["M9", 706.000, 106.000],
  ["M9", 756.000, 94.000],
  ["M9", 756.000, 100.000],
  ["M9", 756.000, 106.000],
  ["M9", 806.000, 94.000],
  ["M9", 806.000, 100.000],
  ["M9", 806.000, 106.000],
  ["M9", 856.000, 94.000],
  ["M9", 856.000, 100.000],
  ["M9", 856.000, 106.000],
  ["M9", 906.000, 94.000],
  ["M9", 906.000, 100.000],
  ["M9", 906.000, 106.000],
  ["M9", 956.000, 94.000],
  ["M9", 956.000, 100.000],
  ["M9", 956.000, 106.000],
  ["M9", 1006.000, 94.000],
  ["M9", 1006.000, 100.000],
  ["M9", 1006.000, 106.000],
  ["M9", 1056.000, 94.000],
  ["M9", 1056.000, 100.000],
  ["M9", 1056.000, 106.000],
  ["M9", 56.000, 144.000],
  ["M9", 56.000, 150.000],
  ["M9", 56.000, 156.000],
  ["M9", 106.000, 144.000],
  ["M9", 106.000, 150.000],
  ["M9", 106.000, 156.000],
  ["M9", 156.000, 144.000],
  ["M9", 156.000, 150.000],
  ["M9", 156.000, 156.000],
  ["M9", 206.000, 144.000],
  ["M9", 206.000, 150.000],
  ["M9", 206.000, 156.000],
  ["M9", 256.000, 144.000],
  ["M9", 256.000, 150.000],
  ["M9", 256.000, 156.000],
  ["M9", 306.000, 144.000],
  ["M9", 306.000, 150.000],
  ["M9", 306.000, 156.000],
  ["M9", 356.000, 144.000],
  ["M9", 356.000, 150.000],
  ["M9", 356.000, 156.000],
  ["M9", 406.000, 144.000],
  ["M9", 406.000, 150.000],
  ["M9", 406.000, 156.000],
  ["M9", 456.000, 144.000],
  ["M9", 456.000, 150.000],
  ["M9", 456.000, 156.000],
  ["M9", 506.000, 144.000],
  ["M9", 506.000, 150.000],
  ["M9", 506.000, 156.000],
  ["M9", 556.000, 144.000],
  ["M9", 556.000, 150.000],
  ["M9", 556.000, 156.000],
  ["M9", 606.000, 144.000],
  ["M9", 606.000, 150.000],
  ["M9", 606.000, 156.000],
  ["M9", 656.000, 144.000],
  ["M9", 656.000, 150.000],
  ["M9", 656.000, 156.000],
  ["M9", 706.000, 144.000],
  ["M9", 706.000, 150.000],
  ["M9", 706.000, 156.000],
  ["M9", 756.000, 144.000],
  ["M9", 756.000, 150.000],
  ["M9", 756.000, 156.000],
  ["M9", 806.000, 144.000],
  ["M9", 806.000, 150.000],
  ["M9", 806.000, 156.000],
  ["M9", 856.000, 144.000],
  ["M9", 856.000, 150.000],
  ["M9", 856.000, 156.000],
  ["M9", 906.000, 144.000],
  ["M9", 906.000, 150.000],
  ["M9", 906.000, 156.000],
  ["M9", 956.000, 144.000],
  ["M9", 956.000, 150.000],
  ["M9", 956.000, 156.000],
  ["M9", 1006.000, 144.000],
  ["M9", 1006.000, 150.000],
  ["M9", 1006.000, 156.000],
  ["M9", 1056.000, 144.000],
  ["M9", 1056.000, 150.000],
  ["M9", 1056.000, 156.000],
  ["M9", 56.000, 194.000],
  ["M9", 56.000, 200.000],
  ["M9", 56.000, 206.000],
  ["M9", 106.000, 194.000],
  ["M9", 106.000, 200.000],
  ["M9", 106.000, 206.000],
  ["M9", 156.000, 194.000],
  ["M9", 156.000, 200.000],
  ["M9", 156.000, 206.000],
  ["M9", 206.000, 194.000],
  ["M9", 206.000, 200.000],
  ["M9", 206.000, 206.000],
  ["M9", 256.000, 194.000],
  ["M9", 256.000, 200.000],
  ["M9", 256.000, 206.000],
  ["M9", 306.000, 194.000],
  ["M9", 306.000, 200.000],
  ["M9", 306.000, 206.000],
  ["M9", 356.000, 194.000],
  ["M9", 356.000, 200.000],
  ["M9", 356.000, 206.000],
  ["M9", 406.000, 194.000],
  ["M9", 406.000, 200.000],
  ["M9", 406.000, 206.000],
  ["M9", 456.000, 194.000],
  ["M9", 456.000, 200.000],
  ["M9", 456.000, 206.000],
  ["M9", 506.000, 194.000],
  ["M9", 506.000, 200.000],
  ["M9", 506.000, 206.000],
  ["M9", 556.000, 194.000],
  ["M9", 556.000, 200.000],
  ["M9", 556.000, 206.000],
  ["M9", 606.000, 194.000],
  ["M9", 606.000, 200.000],
  ["M9", 606.000, 206.000],
  ["M9", 656.000, 194.000],
  ["M9", 656.000, 200.000],
  ["M9", 656.000, 206.000],
  ["M9", 706.000, 194.000],
  ["M9", 706.000, 200.000],
  ["M9", 706.000, 206.000],
  ["M9", 756.000, 194.000],
  ["M9", 756.000, 200.000],
  ["M9", 756.000, 206.000],
  ["M9", 806.000, 194.000],
  ["M9", 806.000, 200.000],
  ["M9", 806.000, 206.000],
  ["M9", 856.000, 194.000],
  ["M9", 856.000, 200.000],
  ["M9", 856.000, 206.000],
  ["M9", 906.000, 194.000],
  ["M9", 906.000, 200.000],
  ["M9", 906.000, 206.000],
  ["M9", 956.000, 194.000],
  ["M9", 956.000, 200.000],
  ["M9", 956.000, 206.000],
  ["M9", 1006.000, 194.000],
  ["M9", 1006.000, 200.000],
  ["M9", 1006.000, 206.000],
  ["M9", 1056.000, 194.000],
  ["M9", 1056.000, 200.000],
  ["M9", 1056.000, 206.000],
  ["M9", 56.000, 244.000],
  ["M9", 56.000, 250.000],
  ["M9", 56.000, 256.000],
  ["M9", 106.000, 244.000],
  ["M9", 106.000, 250.000],
  ["M9", 106.000, 256.000],
  ["M9", 156.000, 244.000],
  ["M9", 156.000, 250.000],
  ["M9", 156.000, 256.000],
  ["M9", 206.000, 244.000],
  ["M9", 206.000, 250.000],
  ["M9", 206.000, 256.000],
  ["M9", 256.000, 244.000],
  ["M9", 256.000, 250.000],
  ["M9", 256.000, 256.000],
  ["M9", 306.000, 244.000],
  ["M9", 306.000, 250.000],
  ["M9", 306.000, 256.000],
  ["M9", 356.000, 244.000],
  ["M9", 356.000, 250.000],
  ["M9", 356.000, 256.000],
  ["M9", 406.000, 244.000],
  ["M9", 406.000, 250.000],
  ["M9", 406.000, 256.000],
  ["M9", 456.000, 244.000],
  ["M9", 456.000, 250.000],
  ["M9", 456.000, 256.000],
  ["M9", 506.000, 244.000],
  ["M9", 506.000, 250.000],
  ["M9", 506.000, 256.000],
  ["M9", 556.000, 244.000],
  ["M9", 556.000, 250.000],
  ["M9", 556.000, 256.000],
  ["M9", 606.000, 244.000],
  ["M9", 606.000, 250.000],
  ["M9", 606.000, 256.000],
  ["M9", 656.000, 244.000],
  ["M9", 656.000, 250.000],
  ["M9", 656.000, 256.000],
  ["M9", 706.000, 244.000],
  ["M9", 706.000, 250.000],
  ["M9", 706.000, 256.000],
  ["M9", 756.000, 244.000],
  ["M9", 756.000, 250.000],
  ["M9", 756.000, 256.000],
  ["M9", 806.000, 244.000],
  ["M9", 806.000, 250.000],
  ["M9", 806.000, 256.000],
  ["M9", 856.000, 244.000],
  ["M9", 856.000, 250.000],
  ["M9", 856.000, 256.000],
  ["M9", 906.000, 244.000],
  ["M9", 906.000, 250.000],
  ["M9", 906.000, 256.000],
  ["M9", 956.000, 244.000],
  ["M9", 956.000, 250.000],
  ["M9", 956.000, 256.000],
  ["M9", 1006.000, 244.000],
  ["M9", 1006.000, 250.000],
  ["M9", 1006.000, 256.000],
  ["M9", 1056.000, 244.000],
  ["M9", 1056.000, 250.000],
  ["M9", 1056.000, 256.000],
]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned APB addresses, so the two low address bits select nothing"

# Clock-domain crossings of the APB bridge and the two reset inputs
[[crossing]]
scheme = "other"
from = ["u_bridge.held_request", "u_bridge.core_ack"]
modes = ["shift"]
reason = "while shifting, nothing acts on the synchronizer outputs and no handshake runs, and both resets must follow a scan test"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.held_request", "u_bridge.core_ack"]
reason = "four-phase request and acknowledge between pclk and clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_addr", "u_bridge.held_write", "u_bridge.held_wdata"]
to = ["u_bridge.core_addr", "u_bridge.core_write", "u_bridge.core_wdata"]
reason = "held on pclk from before the request rises until the acknowledge returns, and taken on clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.key_rdata", "u_bridge.core_error"]
to = ["u_bridge.key_prdata", "u_bridge.pslverr_q"]
reason = "set in the clk edge that raises the acknowledge and not cleared by the core reset; pclk loads them only for its own request while it sees that acknowledge, and the access that next changes them starts only after pclk has seen the acknowledge fall (across a core reset, through the reset's minimum length); an access cut by an APB reset can change them under its early acknowledge, while pclk holds no request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset asserts at once and is released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_pclk_reset_sync.stage1", "u_core_pclk_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset on pclk asserts at once and is released through two pclk flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "the APB reset asserts at once and is released through two pclk flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[coverage.exclude]]
module = "ctr_cache"
text = ["default: begin"]
reason = "the five-bit state register holds one of the sixteen state codes from reset on, and no input leads to the sixteen unused codes"

[[coverage.exclude]]
module = "ctr_cache"
text = ["end else if (!tracker_full) begin"]
reason = "a dirty victim is chosen only outside a re-encryption, where the tracker holds at most the seven other slots' data writes, because the controller answers in request order"
