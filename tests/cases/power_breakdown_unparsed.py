# Power breakdown fault: a broken row in the top's power table
# Expect: unparsed line

# Cut the last field off one row of a register
lines = top["lines"]
index = next(number for number, line in enumerate(lines) if line.startswith("u_level2."))
lines[index] = lines[index].rsplit("\t", 1)[0] + "\n"
print(f"case: line {index + 1} of the top's table lost its total", flush=True)
