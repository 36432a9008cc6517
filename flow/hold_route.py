# ============================================================================
# hold_route.py   Earlier routes kept for the nets a change pass leaves alone
# ============================================================================
# Run by nextpnr-ecp5 --pre-route in an engineering change pass of
# flow/pnr.sh (Design Specification, Section 15.5), after flow/hold_eco.py.
# Every net that the pass did not change gets back its routing of the
# previous pass, read from ACAM_ECO_ROUTES (the routes.csv that
# flow/post_route.py writes), so the router routes only the changed nets and
# the clocks, and the minimum delays of the other connections stay as the
# check measured them. The routes are bound at a strength that the router
# may still rip up where a changed net needs their wires; fixed, they left
# arcs of changed nets unroutable. A net whose earlier wires are no longer
# free is left to the router. The changed nets are those that hold_eco.py
# lists in eco_nets.txt in the pass folder (ACAM_REPORT_DIR).

import csv
import os


routes = {}
with open(os.environ["ACAM_ECO_ROUTES"], newline="") as handle:
    reader = csv.reader(handle)
    if next(reader, None) != ["net", "wire", "pip"]:
        raise RuntimeError("hold_route: unexpected routes.csv header")
    complete = False
    for net, wire, pip in reader:
        if net == "" and wire == "end":
            complete = True
            break
        routes.setdefault(net, []).append((wire, pip))
if not complete:
    raise RuntimeError("hold_route: routes.csv was cut short")

with open(os.path.join(os.environ["ACAM_REPORT_DIR"], "eco_nets.txt")) as handle:
    changed = {line.strip() for line in handle if line.strip()}

kept = refused = 0
for name, net in ctx.nets:
    if name.startswith("$glbnet$") or name in changed or name not in routes:
        continue
    entries = routes[name]
    strength = STRENGTH_STRONG
    sources = [wire for wire, pip in entries if pip == ""]
    pips = [pip for _, pip in entries if pip != ""]
    if len(sources) != 1 or not ctx.checkWireAvail(sources[0]) or \
            not all(ctx.checkPipAvail(pip) for pip in pips):
        refused += 1
        continue
    ctx.bindWire(sources[0], net, strength)
    bound = []
    for pip in pips:
        if not ctx.checkWireAvail(ctx.getPipDstWire(pip)):
            break
        ctx.bindPip(pip, net, strength)
        bound.append(pip)
    else:
        kept += 1
        continue
    for pip in bound:
        ctx.unbindPip(pip)
    ctx.unbindWire(sources[0])
    refused += 1

print(f"hold_route: {kept} nets keep their earlier routes; {len(changed)} changed and {refused} whose "
      f"wires are taken are left to the router")
