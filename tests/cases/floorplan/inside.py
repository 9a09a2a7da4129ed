import ast
import re

source = open("tools/floorplan.py").read()
regions = next(ast.literal_eval(node.value) for node in ast.parse(source).body
               if isinstance(node, ast.Assign) and getattr(node.targets[0], "id", "") == "REGIONS")

inside, outside = 0, []
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for name, x0, y0, x1, y1, pattern in regions:
        if re.search(pattern, cell_name):
            location = ctx.getBelLocation(cell.bel)
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                inside += 1
            else:
                outside.append(f"{cell_name} at {location.x}/{location.y}, outside {name}")
            break

print(f"inside: {inside} named flip-flops in their region, {len(outside)} outside")
for line in outside[:10]:
    print(f"inside: {line}")
if outside or not inside:
    raise SystemExit("inside: flip-flops placed outside their region")
