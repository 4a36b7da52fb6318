# Macro spacing faults for the check

GAP_UM = 0.030
LENGTH_UM = 0.200

# Find a signal pin of the first macro with free M4 on one side of it
# Every pin of the banks is wired from outside, so the inner side, between the rails, is tried too.
to_dbu = db.CplxTrans(layout.dbu).inverted()
window = windows[0]
macro = window["box"]
placed = None
for pin in window["rects"]:
    if pin.width() > 0.1:
        continue
    west = db.DBox(pin.left - GAP_UM - LENGTH_UM, pin.bottom, pin.left - GAP_UM, pin.top)
    east = db.DBox(pin.right + GAP_UM, pin.bottom, pin.right + GAP_UM + LENGTH_UM, pin.top)
    for wire in (west, east):
        probe = to_dbu * wire.enlarged(0.020, 0.030)
        if db.Region(top.begin_shapes_rec_touching(m4, probe)).is_empty():
            placed = wire
            break
    if placed:
        break

# Add a short M4 wire 30 nm from that pin
if placed is None:
    raise RuntimeError(f"no free side at a signal pin of {window['instance']}")
top.shapes(m4).insert(to_dbu * placed)
print(f"case: M4 wire at {placed}, {GAP_UM * 1000:.0f} nm from a pin of {window['instance']}")
