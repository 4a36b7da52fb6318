# Power breakdown fault: a cell under an RTL instance that no unit holds
# Expect: lies in no unit

# Rename one clamp cell into an instance of no unit, in the table and the netlist alike
old = next(name for name in top["instances"] if name.startswith("g_clamp[0].u_clamp."))
new = "u_level3" + old[len("g_clamp[0].u_clamp"):]
top["instances"][new] = top["instances"].pop(old)
top["lines"] = [new + line[len(old):] if line.startswith(old + "\t") else line for line in top["lines"]]
print(f"case: {old} renamed {new}", flush=True)
