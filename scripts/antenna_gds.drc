# Antenna ratios on the GDS, with the metal and gates inside the macros
# Run by scripts/check_antenna_gds.py, one layer to a process:
#   klayout -b -r scripts/antenna_gds.drc -rd input=GDS -rd topcell=TOP -rd layer=NAME -rd output=TSV
#
# Each layer is judged on the nets that the layers up to it form, as in fabrication: a via above the layer,
# and all metal above it, join nothing yet, so a driver or diode counts only where the layers up to that one
# join it to the gate. The ratios and their limits are the technology LEF's:
#   routing layers: side area (perimeter times THICKNESS) over gate area, ANTENNADIFFSIDEAREARATIO
#   cut layers: cut area over gate area, ANTENNADIFFAREARATIO
# each a piecewise-linear function of the diffusion area on the net, which holds its last slope beyond its table.
# Gates are poly over diff. Diffusion is diff outside poly, reached through licon (transistor sources and drains,
# and diode cells). Nets are named by the met3 and met4 labels, which give the macros' pin names.
# Every net whose ratio exceeds half its limit on the layer is written to the output, one line for each gate
# shape, and a last line "#done LAYER COUNT".

source($input, $topcell)
deep
verbose(false)

diff = input(65, 20)
poly = input(66, 20)
licon = input(66, 44)
li1 = input(67, 20)
mcon = input(67, 44)
met1 = input(68, 20)
via = input(68, 44)
met2 = input(69, 20)
via2 = input(69, 44)
met3 = input(70, 20)
via3 = input(70, 44)
met4 = input(71, 20)
via4 = input(71, 44)
met5 = input(72, 20)
met3_label = labels(70, 5)
met4_label = labels(71, 5)

gate = diff & poly
sd = diff - poly

# Technology LEF values: [name, layer, kind, thickness, table points (diffusion area, ratio)]
side = [[0.0, 400.0], [0.0125, 400.0], [0.0225, 2609.0], [22.5, 11600.0]]
cut = [[0.0, 6.0], [0.0125, 6.0], [0.0225, 6.81], [22.5, 816.0]]
stages = [
  ["li1", li1, "side", 0.1, [[0.0, 75.0], [0.0125, 75.0], [0.0225, 85.125], [22.5, 10200.0]]],
  ["mcon", mcon, "cut", 0.0, [[0.0, 3.0], [0.0125, 3.0], [0.0225, 3.405], [22.5, 408.0]]],
  ["met1", met1, "side", 0.35, side],
  ["via", via, "cut", 0.0, cut],
  ["met2", met2, "side", 0.35, side],
  ["via2", via2, "cut", 0.0, cut],
  ["met3", met3, "side", 0.8, side],
  ["via3", via3, "cut", 0.0, cut],
  ["met4", met4, "side", 0.8, side],
  ["via4", via4, "cut", 0.0, cut],
  ["met5", met5, "side", 1.2, side],
]

# The limit as an expression of the diffusion area d
def limit_expression(points)
  text = "#{points[-1][1]} + (area(d) - #{points[-1][0]}) * #{(points[-1][1] - points[-2][1]) / (points[-1][0] - points[-2][0])}"
  (points.size - 2).downto(0) do |i|
    x0, y0 = points[i]
    x1, y1 = points[i + 1]
    slope = x1 > x0 ? (y1 - y0) / (x1 - x0) : 0.0
    text = "(area(d) < #{x1} ? #{y0} + (area(d) - #{x0}) * #{slope} : #{text})"
  end
  text
end

# Connectivity grows layer by layer
joins = {
  "li1" => [[gate, poly], [poly, licon], [sd, licon], [licon, li1]],
  "mcon" => [[li1, mcon]],
  "met1" => [[mcon, met1]],
  "via" => [[met1, via]],
  "met2" => [[via, met2]],
  "via2" => [[met2, via2]],
  "met3" => [[via2, met3], [met3, met3_label]],
  "via3" => [[met3, via3]],
  "met4" => [[via3, met4], [met4, met4_label]],
  "via4" => [[met4, via4]],
  "met5" => [[via4, met5]],
}

names = stages.map { |stage| stage[0] }
names.include?($layer) or raise "no layer #{$layer.inspect}; the layers are #{names.join(' ')}"
File.open($output + ".part", "w") do |out|
  out.puts ["layer", "net", "ratio", "limit", "gate_um2", "diffusion_um2", "x_um", "y_um"].join("\t")
  stages.each do |name, layer, kind, thickness, points|
    joins[name].each { |a, b| connect(a, b) }
    next if name != $layer
    measure = kind == "side" ? "perimeter(m) * #{thickness} / area" : "area(m) / area"
    result = evaluate_nets(gate, { "m" => layer, "d" => sd },
      "put('ratio', #{measure}); put('limit', #{limit_expression(points)}); put('gate', area); " +
      "put('diffusion', area(d)); put('net', net.name)")
    near = result.selected_if("value('ratio') > 0.5 * value('limit')").flatten
    count = 0
    near.data.each do |polygon|
      values = polygon.properties
      box = polygon.bbox
      center_x = (box.left + box.right) * 0.5 * source.layout.dbu
      center_y = (box.bottom + box.top) * 0.5 * source.layout.dbu
      out.puts [name, values["net"] || "", values["ratio"], values["limit"], values["gate"], values["diffusion"],
                "%.3f" % center_x, "%.3f" % center_y].join("\t")
      count += 1
    end
    out.puts ["#done", name, count].join("\t")
    break
  end
end
File.rename($output + ".part", $output)
