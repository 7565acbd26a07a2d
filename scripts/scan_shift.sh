#!/usr/bin/env bash
# Usage:
#   scripts/scan_shift.sh slice [DESIGN] [--log STITCH_LOG] [--out DIR]
#   scripts/scan_shift.sh top [DESIGN] [--log STITCH_LOG] [--slice SLICE_DESIGN] [--slice-log SLICE_STITCH_LOG] [--engine-delay NS] [--out DIR]
#   scripts/scan_shift.sh selftest [SLICE_DESIGN] [--log STITCH_LOG] [--out DIR]
# DESIGN is a placed or routed database (.odb) or a netlist (.v). The stitch
# log is found next to a database and must be given with a netlist.
# At the top the engine tree is simulated NS later than the reference tree
# (1 ns unless given, about the difference of the built trees at SS), so a
# link between the trees without a working lockup latch loses a bit.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
export TMPDIR=/tmp

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# ARGUMENTS
level=${1:-}
shift || true
case $level in
  slice|selftest)
    design=$root/build/cxe_slice/results/asap7/cxe_slice/base/3_place.odb
    ;;
  top)
    design=$root/build/lingcod_cxe/results/asap7/lingcod_cxe/base/3_place.odb
    ;;
  *)
    fail "first argument must be slice, top or selftest"
    ;;
esac
if [[ $# -gt 0 && $1 != --* ]]; then
  design=$1
  shift
fi
stitch_log=""
slice_design=$root/build/cxe_slice/results/asap7/cxe_slice/base/3_place.odb
slice_log=""
engine_delay=1.0
out=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --log) stitch_log=$2; shift 2 ;;
    --slice) slice_design=$2; shift 2 ;;
    --slice-log) slice_log=$2; shift 2 ;;
    --engine-delay) engine_delay=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# A delay of 0 is refused, because with #0 every chain of the placed top
# came out one bit short.
awk -v delay="$engine_delay" 'BEGIN { exit !(delay ~ /^[0-9]+(\.[0-9]+)?$/ && delay > 0 && delay < 4) }' \
  || fail "--engine-delay $engine_delay is not a delay above 0 and below 4 ns"
if [[ -z $out ]]; then
  out=$root/build/scan/$level
fi
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)

for tool in openroad verilator; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# The stitch log of a database is in the ORFS log folder beside its results.
default_log() {
  local input=$1
  if [[ $input == *.odb ]]; then
    local results
    results=$(cd "$(dirname "$input")" && pwd)
    echo "${results/\/results\//\/logs\/}/3_3_place_gp.log"
  fi
}

# Chain lengths from the stitch log, one "chain flops" pair a line.
logged_lengths() {
  sed -n 's/.*FLW-0921\] chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' "$1"
}

# Top flops around a slice chain, one "chain flops_ahead slice_chain
# flops_behind balanced_length" line each. Logs written before the chains
# got a flop behind the slice's scan_out have none behind.
logged_segments() {
  sed -n \
    -e 's/.*FLW-0923\] chain \([0-9]*\): \([0-9]*\) flops ahead of .*\/scan_in\[\([0-9]*\)\] and \([0-9]*\) behind its scan_out, \([0-9]*\) with its chain.*/\1 \2 \3 \4 \5/p' \
    -e 's/.*FLW-0923\] chain \([0-9]*\): \([0-9]*\) flops ahead of .*\/scan_in\[\([0-9]*\)\], \([0-9]*\) with its chain.*/\1 \2 \3 0 \4/p' "$1"
}

# NETLIST
# write_netlist NAME INPUT [BLOCK_CHAINS] writes OUT/NAME.v and OUT/NAME.chains.
write_netlist() {
  local name=$1 input=$2 block_chains=${3:-}
  [[ -f $input ]] || fail "no design $input"
  local lefs="$platform/lef/asap7_tech_1x_201209.lef"
  for vt in R L SL; do
    lefs+=" $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  done
  for ram in fakeram_256x128 fakeram7_256x34 fakeram7_64x256; do
    lefs+=" $platform/lef/$ram.lef"
  done
  if [[ $name == lingcod_cxe ]]; then
    lefs+=" $root/views/cxe_pll.lef $root/build/cxe_slice/abstract/cxe_slice.lef"
  fi
  rm -f "$out/$name.v" "$out/$name.chains"
  env SCAN_INPUT="$(realpath "$input")" SCAN_DESIGN=$name SCAN_LEFS="$lefs" \
    SCAN_NETLIST="$out/$name.v" SCAN_CHAINS="$out/$name.chains" \
    ${block_chains:+SCAN_BLOCK_CHAINS="$block_chains"} \
    openroad -exit -no_init -threads 1 -log "$out/$name.netlist.log" \
    "$root/scripts/scan_netlist.tcl" > /dev/null 2>&1
  [[ -s $out/$name.v && -s $out/$name.chains ]] || fail "netlist of $input not written, see $out/$name.netlist.log"
  grep "FLW-095[134]" "$out/$name.netlist.log"

  # The kit has simulation models for RVT cells only, and the threshold
  # flavour does not change a cell's function.
  sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' "$out/$name.v" > "$out/$name.sim.v" || fail "cannot write $out/$name.sim.v"
}

# SIMULATION
# simulate TOP CHAINS PATTERN_BITS NETLIST... builds the bench and writes OUT/shift.log.
simulate() {
  local top=$1 chains=$2 pattern_bits=$3
  shift 3
  local kit=$platform/verilog/stdcell
  rm -rf "$out/obj"

  # Kept as one module, the slice is converted once and not eight times. The
  # C++ is compiled without optimization, which at the top shortens the build
  # from about 14 to 2 minutes and lengthens the shift by half a minute.
  printf '`verilator_config\nno_inline -module "cxe_slice"\n' > "$out/bench.vlt"
  verilator --binary --timing -j 2 --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module cxe_scan_shift_tb -GTOP=$top -GCHAINS=$chains \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --Mdir "$out/obj" "$out/bench.vlt" \
    "$root/tb/cxe_scan_shift_tb.sv" "$root"/tb/cells/*.v \
    "$kit"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v \
    "$root"/views/fakeram*.v "$root/views/cxe_pll.v" "$@" \
    > "$out/build.log" 2>&1 || fail "bench build failed, see $out/build.log"
  grep -q "MULTIDRIVEN" "$out/build.log" && echo "warning: nets with more than one driver, see $out/build.log"
  "$out/obj/Vcxe_scan_shift_tb" +pattern_bits=$pattern_bits > "$out/shift.log" 2>&1 \
    || fail "simulation failed, see $out/shift.log"
  grep -q "^SCAN cycles" "$out/shift.log" || fail "simulation ended early, see $out/shift.log"
}

# COMPARISON
# compare EXPECTED_FILE prints one row a chain and returns nonzero if any fails.
# Each line of EXPECTED_FILE is "chain logged", and the traced chains and the
# simulation are read from OUT.
compare() {
  awk -v chains_file="$out/$name.chains" -v shift_file="$out/shift.log" '
    FNR == NR { logged[$1] = $2; next }
    FILENAME == chains_file {
      chain = $2
      source[chain] = $4
      traced[chain] = $6
      inverters[chain] = $8
      end = ""
      for (field = 12; field <= NF; field++) end = end " " $field
      ends[chain] = end
      count++
      next
    }
    /^SCAN chain / { measured[$3] = $5; polarity[$3] = $7 }
    END {
      printf "%-6s %-8s %-8s %-9s %-9s %-9s %s\n", "chain", "logged", "traced", "measured", "polarity", "expected", "result"
      failures = 0
      for (chain = 0; chain < count; chain++) {
        expected = (traced[chain] + inverters[chain]) % 2 ? "inverted" : "true"
        why = ""
        if (source[chain] == "-") why = why " trace ends at" ends[chain]
        else if (source[chain] != "scan_in[" chain "]") why = why " traced from " source[chain]
        if (!(chain in logged)) why = why ", not in the stitch log"
        else if (traced[chain] != logged[chain]) why = why ", traced length differs from the log"
        if (!(chain in measured) || measured[chain] < 0) {
          why = why ", pattern not seen"
          measured[chain] = "none"
        }
        else if (measured[chain] != logged[chain]) why = why ", measured length differs from the log"
        else if (polarity[chain] != expected) why = why ", polarity differs from the trace"
        if (why != "") failures++
        printf "%-6d %-8s %-8s %-9s %-9s %-9s %s\n", chain, logged[chain], traced[chain], measured[chain], polarity[chain], expected, why == "" ? "pass" : "FAIL:" substr(why, why ~ /^,/ ? 2 : 1)
      }
      if (count == 0) { print "no chains traced"; failures++ }
      exit failures > 0
    }' "$1" "$out/$name.chains" "$out/shift.log"
}

start=$SECONDS

# check_slice DESIGN LOG runs the whole check of one slice design.
check_slice() {
  local input=$1 log=${2:-$(default_log "$1")}
  name=cxe_slice
  [[ -f $log ]] || fail "no stitch log for $input (give --log)"
  logged_lengths "$log" > "$out/logged.txt"
  [[ -s $out/logged.txt ]] || fail "no chain lengths in $log"
  write_netlist cxe_slice "$input"
  local chains longest
  chains=$(wc -l < "$out/cxe_slice.chains")
  longest=$(awk '$2 > max { max = $2 } END { print max + 0 }' "$out/logged.txt")
  simulate 0 "$chains" $((longest + 16)) "$out/cxe_slice.sim.v"
  echo "cxe_slice: $input"
  compare "$out/logged.txt"
}

case $level in
  slice)
    if check_slice "$design" "$stitch_log"; then
      echo "SCAN SHIFT PASS: cxe_slice, $(wc -l < "$out/cxe_slice.chains") chains, $((SECONDS - start)) s"
    else
      fail "cxe_slice, see the rows above"
    fi
    ;;

  top)
    # The top is simulated with every slice instance as the slice netlist.
    # A chain through a slice is expected to hold its segment of top flops
    # and the slice chain behind the pin, which must also add up to the
    # length that the top was balanced for.
    [[ -z $stitch_log ]] && stitch_log=$(default_log "$design")
    [[ -z $slice_log ]] && slice_log=$(default_log "$slice_design")
    [[ -f $stitch_log ]] || fail "no stitch log for $design (give --log)"
    [[ -f $slice_log ]] || fail "no stitch log for $slice_design (give --slice-log)"
    write_netlist cxe_slice "$slice_design"
    logged_lengths "$slice_log" > "$out/slice_logged.txt"
    logged_lengths "$stitch_log" > "$out/top_logged.txt"
    logged_segments "$stitch_log" > "$out/top_segments.txt"
    [[ -s $out/slice_logged.txt && -s $out/top_logged.txt ]] || fail "no chain lengths in the stitch logs"
    write_netlist lingcod_cxe "$design" "$out/cxe_slice.chains"
    name=lingcod_cxe

    # ENGINE TREE DELAY
    # The output of the engine's test multiplexer gets a delayed assignment.
    # Inside the engine tree every clock moves together, so only links
    # between the trees see the delay. It must stay below the 4 ns from the
    # capture edge to the next scan_in change.
    awk -v delay="$engine_delay" '
      index($0, "\\u_clocks.u_test_mux.u_and_or ") && !found { inside = 1; print "  wire engine_mux_undelayed;" }
      inside && match($0, /\.Y\([^)]*\)/) {
        net = substr($0, RSTART + 3, RLENGTH - 4)
        $0 = substr($0, 1, RSTART - 1) ".Y(engine_mux_undelayed)" substr($0, RSTART + RLENGTH)
        found = 1
      }
      { print }
      inside && /;/ { inside = 0; if (found) print "  assign #(" delay ") " net " = engine_mux_undelayed;" }
      END { exit !found }
    ' "$out/lingcod_cxe.sim.v" > "$out/lingcod_cxe.delayed.v" \
      || fail "no output of u_clocks.u_test_mux.u_and_or in $out/lingcod_cxe.sim.v"
    mv -f "$out/lingcod_cxe.delayed.v" "$out/lingcod_cxe.sim.v"
    echo "engine tree delayed by $engine_delay ns: $(grep -c '^ *DLL' "$out/lingcod_cxe.sim.v") lockup latches in the netlist"
    chains=$(wc -l < "$out/lingcod_cxe.chains")
    own=$(wc -l < "$out/top_logged.txt")
    slice_chains=$(wc -l < "$out/slice_logged.txt")
    awk -v own=$own -v slice_chains=$slice_chains -v chains=$chains '
      FILENAME == ARGV[1] { slice[$1] = $2; next }
      FILENAME == ARGV[2] { segment[$1] = $2 + $4; slice_chain[$1] = $3; balanced[$1] = $5; next }
      { print }
      END {
        for (chain = own; chain < chains; chain++) {
          if (!(chain in segment)) {
            print chain, slice[(chain - own) % slice_chains]
            continue
          }
          if (!(slice_chain[chain] in slice)) {
            printf "chain %d: slice chain %d is not in the slice stitch log\n", chain, slice_chain[chain] > "/dev/stderr"
            mismatches++
          }
          total = segment[chain] + slice[slice_chain[chain]]
          if (total != balanced[chain]) {
            printf "chain %d: balanced for %d flops, but its segment and slice chain hold %d\n", chain, balanced[chain], total > "/dev/stderr"
            mismatches++
          }
          print chain, total
        }
        exit mismatches > 0
      }
    ' "$out/slice_logged.txt" "$out/top_segments.txt" "$out/top_logged.txt" > "$out/logged.txt" \
      || fail "the top's segment lengths do not match the slice's chains (SCAN_BLOCK_CHAIN_FLOPS)"
    longest=$(awk '$2 > max { max = $2 } END { print max + 0 }' "$out/logged.txt")
    simulate 1 "$chains" $((longest + 16)) "$out/lingcod_cxe.sim.v" "$out/cxe_slice.sim.v"
    echo "lingcod_cxe: $design with cxe_slice: $slice_design"
    if compare "$out/logged.txt"; then
      echo "SCAN SHIFT PASS: lingcod_cxe, $chains chains, $((SECONDS - start)) s"
    else
      fail "lingcod_cxe, see the rows above"
    fi
    ;;

  selftest)
    # BAD INPUTS
    # Two netlists are made from the good slice netlist: one with the scan
    # input of the 5,000th flop tied low (a cut link) and one with scan_in[5]
    # tied high at every load. Each must fail on exactly one chain.
    [[ -z $stitch_log ]] && stitch_log=$(default_log "$design")
    "$0" slice "$design" --log "$stitch_log" --out "$out/good" > "$out/good.log" 2>&1 \
      || { cat "$out/good.log"; fail "selftest: the good slice does not pass"; }
    good=$out/good/cxe_slice.v

    awk '
      /^ SDFH/ { flops++ }
      flops == 5000 && !done && /\.SI\(/ { print "cut link:", $0 > "/dev/stderr"; sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 }
      { print }
    ' "$good" > "$out/cut_link.v" 2> "$out/cut_link.txt"
    sed 's/(scan_in\[5\])/(1'"'"'b1)/' "$good" > "$out/tied_input.v"
    cmp -s "$good" "$out/tied_input.v" && fail "selftest: scan_in[5] not found in $good"
    [[ -s $out/cut_link.txt ]] || fail "selftest: no link cut in $good"
    cat "$out/cut_link.txt"

    for case_name in cut_link tied_input; do
      "$0" slice "$out/$case_name.v" --log "$stitch_log" --out "$out/$case_name" > "$out/$case_name.log" 2>&1
      status=$?
      cat "$out/$case_name.log"
      failing=$(grep -c "^[0-9].*FAIL:" "$out/$case_name.log")
      [[ $status -ne 0 ]] || fail "selftest: $case_name passed"
      [[ $failing -eq 1 ]] || fail "selftest: $case_name fails $failing chains, expected 1"
      if [[ $case_name == tied_input ]]; then
        grep -q "^5 .*FAIL:" "$out/$case_name.log" || fail "selftest: tied_input does not fail chain 5"
      fi
    done
    echo "SCAN SHIFT SELFTEST PASS: both bad slices fail, $((SECONDS - start)) s"
    ;;
esac
