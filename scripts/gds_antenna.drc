# Antenna check on the GDS, SRAM macros' own metal and gates included.
#
#   klayout -b -r scripts/gds_antenna.drc -rd gds=GDS -rd top=CELL -rd report=TEXT [-rd threads=N]
#
# For each layer from li1 to met5, and each cut from mcon to via4, the net is what the layers up to that one
# join at the step where it is etched. The ratio is the layer's side area (perimeter times the technology
# LEF's thickness) over the gate area of the net, for a metal, and the cut area over the gate area, for a
# cut. The limit is the technology LEF's piecewise linear ANTENNADIFFSIDEAREARATIO or ANTENNADIFFAREARATIO
# at the net's source and drain diffusion (diff outside poly), so a driver or a diode counts only from the
# layer that joins it. Below the first breakpoint a curve keeps its first value, above the last its last.
#
# The report lists each gate over its limit: layer, ratio, limit, gate and diffusion area, and the gate's
# centre in microns. Its last line is "gds antenna: N violations" and the check exits 1 if N > 0. Any
# error (a missing file, a top cell not found, a layer without shapes) stops it with no such line.

gds = $gds or raise("gds antenna: -rd gds=FILE is required")
top = $top or raise("gds antenna: -rd top=CELL is required")
report = $report or raise("gds antenna: -rd report=FILE is required")
File.exist?(gds) or raise("gds antenna: #{gds} not found")

source(gds, top)
deep
threads(($threads || "4").to_i)
verbose(false)

# sky130 GDS layers (drawing purpose)
diff   = input(65, 20)
poly   = input(66, 20)
licon1 = input(66, 44)
li1    = input(67, 20)
mcon   = input(67, 44)
met1   = input(68, 20)
via    = input(68, 44)
met2   = input(69, 20)
via2   = input(69, 44)
met3   = input(70, 20)
via3   = input(70, 44)
met4   = input(71, 20)
via4   = input(71, 44)
met5   = input(72, 20)

[["diff", diff], ["poly", poly], ["licon1", licon1], ["li1", li1], ["met1", met1]].each do |name, layer|
  layer.is_empty? and raise("gds antenna: no #{name} shapes in #{top}")
end

gate = poly & diff
sd = diff - poly

# Technology LEF curves: [x0, y0], [x1, y1], ... in (diffusion area um2, ratio)
side_metal = [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]
side_li1 = [[0, 75], [0.0125, 75], [0.0225, 85.125], [22.5, 10200]]
cut_mcon = [[0, 3], [0.0125, 3], [0.0225, 3.405], [22.5, 408]]
cut_via = [[0, 6], [0.0125, 6], [0.0225, 6.81], [22.5, 816]]

# The limit as an expression of the variable d (diffusion area), piecewise linear.
def pwl_expr(points)
  expr = points[-1][1].to_s
  (points.size - 2).downto(0) do |i|
    x0, y0 = points[i]
    x1, y1 = points[i + 1]
    slope = (y1 - y0).to_f / (x1 - x0)
    expr = "(d <= #{x1} ? #{y0} + (d - #{x0}) * #{slope} : #{expr})"
  end
  "(d <= #{points[0][0]} ? #{points[0][1]} : #{expr})"
end

# Steps in etch order: name, layer, kind (:side with thickness, or :cut), curve.
steps = [
  ["li1", li1, :side, 0.1, side_li1],
  ["mcon", mcon, :cut, nil, cut_mcon],
  ["met1", met1, :side, 0.35, side_metal],
  ["via", via, :cut, nil, cut_via],
  ["met2", met2, :side, 0.35, side_metal],
  ["via2", via2, :cut, nil, cut_via],
  ["met3", met3, :side, 0.8, side_metal],
  ["via3", via3, :cut, nil, cut_via],
  ["met4", met4, :side, 0.8, side_metal],
  ["via4", via4, :cut, nil, cut_via],
  ["met5", met5, :side, 1.2, side_metal]
]

connect(gate, poly)
connect(poly, licon1)
connect(sd, licon1)

lines = []
count = 0
previous = licon1
steps.each do |name, layer, kind, thickness, curve|
  connect(previous, layer)
  previous = layer
  metal = kind == :side ? "perimeter(m) * #{thickness}" : "area(m)"
  expr = "var d = area(s); put('ratio', #{metal} / area); put('limit', #{pwl_expr(curve)}); " +
         "put('gate', area); put('diff', d)"
  values = evaluate_nets(gate, { "m" => layer, "s" => sd }, expr)
  bad = values.selected_if("value('ratio') > value('limit')")
  bad.data.each do |polygon|
    props = polygon.properties
    box = polygon.bbox
    x = (box.left + box.right) / 2.0 * 0.001
    y = (box.bottom + box.top) / 2.0 * 0.001
    lines << format("%-5s ratio %9.1f limit %8.1f gate %.4f diff %.4f at %.3f %.3f", name,
                    props["ratio"], props["limit"], props["gate"], props["diff"], x, y)
    count += 1
  end
  bad.forget
  values.forget
end

File.open(report, "w") do |file|
  lines.each { |line| file.puts(line) }
  file.puts("gds antenna: #{count} violations")
end
puts "gds antenna: #{count} violations"
exit(1) if count > 0
