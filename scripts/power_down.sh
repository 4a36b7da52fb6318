#!/usr/bin/env bash
# Power-down simulation of the final netlists
set -euo pipefail

# Read the arguments
# SIM_COMMAND runs the simulator on files.f in the work folder.
work=$1
slice_netlist=$2
top_netlist=$3
: "${SIM_COMMAND:?SIM_COMMAND is not set}"
: "${MACRO_MODELS:?MACRO_MODELS is not set}"
plusargs=${PLUSARGS:-}

mkdir -p "$work"
for netlist in "$slice_netlist" "$top_netlist"; do
  [ -f "$netlist" ] || { echo "power-down: FAIL, no netlist $netlist"; exit 1; }
done
echo "power-down: slice netlist $slice_netlist, top netlist $top_netlist"

# List the flops of each level
# Every flop of the kit drives QN, and the clock gates hold no state that outlives a cycle.
awk '/^ *(SDFH|DFF)[A-Za-z0-9_]+ / { print $2 }' "$top_netlist" > "$work/top_flops.txt"
awk '/^ *(SDFH|DFF)[A-Za-z0-9_]+ / { print $2 }' "$slice_netlist" > "$work/slice_flops.txt"
awk '/^ *fakeram_256x64 / { print $2 }' "$slice_netlist" > "$work/slice_banks.txt"
awk '/^ *hiz_slice u_slice[0-3] / { slice = $2 }
  slice && /\.upd_valid\(/ { match($0, /\.upd_valid\([^)]*\)/); print substr($0, RSTART + 11, RLENGTH - 12); slice = "" }' \
  "$top_netlist" > "$work/slice_valid_nets.txt"
echo "power-down: $(wc -l < "$work/top_flops.txt") always-on flops," \
  "$(wc -l < "$work/slice_flops.txt") flops and $(wc -l < "$work/slice_banks.txt") banks in each slice"

# Write the include with the flop references and the power-down tasks
awk -v slices=4 '
  FILENAME ~ /top_flops/ { top[top_count++] = $1; next }
  FILENAME ~ /slice_flops/ { flop[flop_count++] = $1; next }
  FILENAME ~ /slice_valid_nets/ { valid_net[valid_count++] = $1; next }
  { bank[bank_count++] = $1 }
  END {
    printf "localparam int TOP_FLOPS = %d;\n", top_count
    printf "localparam int SLICE_FLOPS = %d;\n", flop_count
    printf "string top_flop_names [TOP_FLOPS];\n\n"

    # Show that a forced slice output reaches the top side of its pin
    printf "wire [3:0] slice_valid_outside;\n"
    for (s = 0; s < valid_count; s++)
      printf "assign slice_valid_outside[%d] = dut.%s ;\n", s, valid_net[s]

    # Read the flops only when asked, since a wide vector of references is slow to keep up to date
    printf "function automatic void read_top_flops(ref logic [TOP_FLOPS-1:0] values);\n"
    for (i = 0; i < top_count; i++)
      printf "  values[%d] = dut.%s .QN;\n", i, top[i]
    printf "endfunction\n\n"
    printf "function automatic int count_unknown_slice_flops();\n"
    printf "  int count;\n  count = 0;\n"
    for (s = 0; s < slices; s++)
      for (i = 0; i < flop_count; i++)
        printf "  count += $isunknown(dut.u_slice%d.%s .QN);\n", s, flop[i]
    printf "  return count;\nendfunction\n"
    printf "\ninitial begin\n"
    for (i = 0; i < top_count; i++) {
      name = top[i]
      sub(/^\\/, "", name)
      printf "  top_flop_names[%d] = \"%s\";\n", i, name
    }
    printf "end\n\n"

    printf "// Put every slice flop and bank word into the unknown state\n"
    printf "// A change of the notifier makes the kit flop unknown until it is clocked again.\n"
    printf "task automatic unpower_slices();\n"
    for (s = 0; s < slices; s++)
      for (i = 0; i < flop_count; i++)
        printf "  dut.u_slice%d.%s .notifier = (dut.u_slice%d.%s .notifier !== 1%sb1);\n", s, flop[i], s, flop[i], "\047"
    for (s = 0; s < slices; s++)
      for (i = 0; i < bank_count; i++) {
        printf "  force dut.u_slice%d.%s .ce_in = 1%sbx;\n", s, bank[i], "\047"
        printf "  force dut.u_slice%d.%s .clk = 1%sb0;\n", s, bank[i], "\047"
      }
    printf "  #0.01;\n"
    for (s = 0; s < slices; s++)
      for (i = 0; i < bank_count; i++)
        printf "  force dut.u_slice%d.%s .clk = 1%sb1;\n", s, bank[i], "\047"
    printf "  #0.01;\n"
    for (s = 0; s < slices; s++)
      for (i = 0; i < bank_count; i++) {
        printf "  release dut.u_slice%d.%s .clk;\n", s, bank[i]
        printf "  release dut.u_slice%d.%s .ce_in;\n", s, bank[i]
      }
    printf "endtask\n\n"

    # The fault case upsets the first level-2 flop, which holds its value between updates
    watched = 0
    for (i = 0; i < top_count; i++)
      if (top[i] ~ /u_level2/) { watched = i; break }
    printf "task automatic upset_watched_flop();\n"
    printf "  dut.%s .notifier = (dut.%s .notifier !== 1%sb1);\n", top[watched], top[watched], "\047"
    printf "endtask\n"
  }' "$work/top_flops.txt" "$work/slice_flops.txt" "$work/slice_valid_nets.txt" "$work/slice_banks.txt" \
  > "$work/power_down.svh"

# List the cells that show each step of the power sequence
awk '/^ *AND[A-Za-z0-9_]* \\g_clamp\[[0-9]+\]\.u_clamp\.g_bit\[[0-9]+\]\.u_and / { print $2 }' "$top_netlist" \
  > "$work/clamps.txt"
awk '/^ *ICG[A-Za-z0-9_]* \\g_gate\[[0-9]+\]\.u_gate\.u_gate / { print $2 }' "$top_netlist" > "$work/slice_gates.txt"
grep -E '^\\(update_valid|u_level2\.hold_valid|g_link\[[0-9]+\]\.u_link\.credits)\[' "$work/top_flops.txt" \
  > "$work/sequence_flops.txt" || true
clamps=$(wc -l < "$work/clamps.txt")
gates=$(wc -l < "$work/slice_gates.txt")
updates=$(grep -c '^\\update_valid\[' "$work/sequence_flops.txt" || true)
holds=$(grep -c 'hold_valid\[' "$work/sequence_flops.txt" || true)
credits=$(grep -c 'credits\[' "$work/sequence_flops.txt" || true)
if [ "$clamps" -eq 0 ] || [ "$gates" -ne 4 ] || [ "$updates" -ne 4 ] || [ "$holds" -ne 4 ] || [ "$credits" -ne 12 ]; then
  echo "power-down: FAIL, the sequence probes are incomplete: $clamps clamps, $gates slice clock gates," \
    "$updates update, $holds hold and $credits credit flops (want 4, 4, 4 and 12)"
  exit 1
fi
echo "power-down: sequence probes on $clamps clamp enables, $gates slice clock gates and the update, hold and credit flops"

# Write the probe functions of the power sequence
# A flop's state is the inverse of its QN pin.
awk '
  FILENAME ~ /\/clamps\.txt$/ { clamp[clamp_count++] = $1; next }
  FILENAME ~ /\/slice_gates\.txt$/ { gate[gate_count++] = $1; next }
  {
    split($1, field, /[\[\]]/)
    if ($1 ~ /^\\update_valid/) update[field[2]] = $1
    else if ($1 ~ /hold_valid/) hold[field[2]] = $1
    else credit[field[2], field[4]] = $1
  }
  END {
    printf "\nlocalparam int CLAMPS = %d;\n\n", clamp_count
    printf "function automatic void read_clamp_enables(output int open, output int closed);\n"
    printf "  open = 0;\n  closed = 0;\n"
    for (i = 0; i < clamp_count; i++) {
      printf "  open += (dut.%s .B === 1%sb1);\n", clamp[i], "\047"
      printf "  closed += (dut.%s .B === 1%sb0);\n", clamp[i], "\047"
    }
    printf "endfunction\n\n"
    printf "function automatic logic [3:0] slice_gate_enables();\n  logic [3:0] enables;\n"
    for (i = 0; i < gate_count; i++) {
      split(gate[i], field, /[\[\]]/)
      printf "  enables[%d] = dut.%s .ENA;\n", field[2], gate[i]
    }
    printf "  return enables;\nendfunction\n\n"
    printf "function automatic logic [3:0] update_valid_flops();\n  logic [3:0] values;\n"
    for (s = 0; s < 4; s++)
      printf "  values[%d] = ~dut.%s .QN;\n", s, update[s]
    printf "  return values;\nendfunction\n\n"
    printf "function automatic logic [3:0] hold_valid_flops();\n  logic [3:0] values;\n"
    for (s = 0; s < 4; s++)
      printf "  values[%d] = ~dut.%s .QN;\n", s, hold[s]
    printf "  return values;\nendfunction\n\n"
    printf "function automatic logic [3:0][2:0] link_credits();\n  logic [3:0][2:0] values;\n"
    for (s = 0; s < 4; s++)
      for (b = 0; b < 3; b++)
        printf "  values[%d][%d] = ~dut.%s .QN;\n", s, b, credit[s, b]
    printf "  return values;\nendfunction\n"
  }' "$work/clamps.txt" "$work/slice_gates.txt" "$work/sequence_flops.txt" >> "$work/power_down.svh"

# Write the source list
root=$(cd "$(dirname "$0")/.." && pwd)
{
  for model in $MACRO_MODELS; do realpath "$model"; done
  realpath "$slice_netlist"
  realpath "$top_netlist"
  echo "$root/tb/hiz_model.sv"
  realpath "${POWER_TB:-$root/tests/netlist/hiz_top_power_tb.sv}"
} > "$work/files.f"

# Run the power-down
start=$(date +%s)
set +e
(cd "$work" && eval "$SIM_COMMAND $plusargs") 2>&1 | tee "$work/power_down.log" | grep --line-buffered 'power-down:'
status=${PIPESTATUS[0]}
set -e
echo "power-down: simulator exit $status after $(( $(date +%s) - start )) s, log $work/power_down.log"
if [ $status -eq 0 ] && grep -q '^power-down: PASS' "$work/power_down.log"; then
  exit 0
fi
exit 1
