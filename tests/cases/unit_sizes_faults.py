# Unit size faults for the generator

# Drop five cells of the slice's input queue from the netlist by unit
slice = levels["hiz_slice"]
dropped = {cell["name"] for cell in slice["unit_instances"] if cell["name"].startswith("u_queue.")}
dropped = set(sorted(dropped)[:5])
slice["unit_instances"] = [cell for cell in slice["unit_instances"] if cell["name"] not in dropped]
print(f"case: {len(dropped)} cells of u_queue dropped from the slice", flush=True)
