#!/usr/bin/env bash
# The hand-off checks on a small good hand-off, then on one bad input each
#
# The inputs are written into tests/cases/handoff/ (good/ and bad/) on every
# run, with the same content, so the committed ones stay as they are. Netlists
# and SPEF are written there too but not committed, and the GDS files go to the
# work folder only.

set -u
cd "$(dirname "$0")/../.."

PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}
CASES=tests/cases/handoff
GOOD=$CASES/good
BAD=$CASES/bad
WORK=${HANDOFF_TEST_WORK:-$(mktemp -d /tmp/handoff_checks.XXXXXX)}
NOTE="Test input of the hand-off checks, written by scripts/handoff/test_checks.sh"

rm -rf "$GOOD" "$BAD" "$WORK/cases"
mkdir -p "$GOOD/road_tile/constraints/road_tile" "$GOOD/road_matcher/constraints/road_matcher" "$BAD" "$WORK/cases"

# Abstracts: a LEF and a Liberty a corner for each level, with the pins
# that the level's small netlist uses
write_lef() {
  local cell=$1 width=$2 height=$3
  cat > "$GOOD/$cell/$cell.lef" <<EOF
# $NOTE
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO $cell
  CLASS BLOCK ;
  FOREIGN $cell 0 0 ;
  ORIGIN 0 0 ;
  SIZE $width BY $height ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.008 0.192 1.032 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.016 0.192 2.040 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.024 0.192 3.048 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.0 0 1.544 $height ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 6.4 0 6.944 $height ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 $width $height ;
    LAYER M2 ;
      RECT 0 0 $width $height ;
  END
END $cell

END LIBRARY
EOF
}

write_liberty() {
  local cell=$1 corner=$2 area=$3
  cat > "$GOOD/$cell/${cell}_$corner.lib" <<EOF
/* $NOTE */
library (${cell}_$corner) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;
  cell (${cell}) {
    area : $area;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (d) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("5"); }
        fall_constraint (scalar) { values ("5"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
        rise_transition (scalar) { values ("12"); }
        fall_transition (scalar) { values ("12"); }
      }
    }
    pin (VDD) {
      direction : input;
      capacitance : 0.0;
    }
    pin (VSS) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
EOF
}

for corner in slow typical fast; do
  write_liberty road_tile $corner 58.32
  write_liberty road_matcher $corner 1166.4
done
write_lef road_tile 10.8 5.4
write_lef road_matcher 43.2 27.0

# Netlists and their parasitics
cat > "$GOOD/road_tile/road_tile.v" <<EOF
// $NOTE
module road_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R i1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n2), .QN(q));
endmodule
EOF

cat > "$GOOD/road_matcher/road_matcher.v" <<EOF
// $NOTE
module road_matcher (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(n1));
  road_tile u_tile_0 (.clk(clk), .d(n1), .q(n2));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n2), .QN(q));
endmodule
EOF

# One lumped capacitance and one resistance a net
write_spef() {
  local design=$1 file=$2
  shift 2
  {
    cat <<EOF
*SPEF "ieee 1481-1999"
*DESIGN "$design"
*DATE "none"
*VENDOR "none"
*PROGRAM "scripts/handoff/test_checks.sh"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

// $NOTE

*PORTS
clk I
d I
q O
EOF
    local net driver loads load index
    for entry in "$@"; do
      net=${entry%%=*}
      driver=${entry#*=}
      driver=${driver%%,*}
      loads=${entry#*,}
      printf '\n*D_NET %s 0.002\n*CONN\n' "$net"
      for pin in $driver ${loads//,/ }; do
        if [[ $pin == *:* ]]; then
          printf '*I %s %s\n' "$pin" "$([[ $pin == "$driver" ]] && echo O || echo I)"
        else
          printf '*P %s %s\n' "$pin" "$([[ $pin == "$driver" ]] && echo I || echo O)"
        fi
      done
      printf '*CAP\n1 %s 0.002\n*RES\n' "$driver"
      index=1
      for load in ${loads//,/ }; do
        printf '%d %s %s 10.0\n' "$index" "$driver" "$load"
        index=$((index + 1))
      done
      printf '*END\n'
    done
  } > "$file"
}

write_spef road_tile "$GOOD/road_tile/road_tile.spef" \
  "clk=clk,r1:CLK,r2:CLK" "d=d,r1:D" "n1=r1:QN,i1:A" "n2=i1:Y,r2:D" "q=r2:QN,q"
write_spef road_matcher "$GOOD/road_matcher/road_matcher.spef" \
  "clk=clk,r1:CLK,u_tile_0:clk,r2:CLK" "d=d,r1:D" "n1=r1:QN,u_tile_0:d" "n2=u_tile_0:q,r2:D" "q=r2:QN,q"

# Constraints: each mode file names its mode and sources the level's shared file
write_sdc() {
  local level=$1 variable=$2 shared=$3
  shift 3
  for mode in "$@"; do
    printf '# %s\n# %s mode\nset %s %s\nsource constraints/%s/%s.sdc\n' \
      "$NOTE" "$mode" "$variable" "$mode" "$level" "$shared" > "$GOOD/$level/constraints/$level/$mode.sdc"
  done
  cat > "$GOOD/$level/constraints/$level/$shared.sdc" <<EOF
# $NOTE
set core_period [expr {\$$variable eq "shift" ? 10000.0 : 1000.0}]
create_clock -name clk -period \$core_period [get_ports clk]
set_input_delay -clock clk 400 [get_ports d]
set_output_delay -clock clk 400 [get_ports q]
EOF
  cat > "$GOOD/$level/$level.sdc" <<EOF
# $NOTE
create_clock -name clk -period 1000.0 [get_ports clk]
set_input_delay -clock clk 400 [get_ports d]
set_output_delay -clock clk 400 [get_ports q]
EOF
}

write_sdc road_tile tile_mode tile func shift capture
write_sdc road_matcher top_mode top func shift capture bist

# Chain descriptions, one flop a chain
write_chains() {
  local file=$1 count=$2
  {
    printf '# %s\n' "$NOTE"
    for ((chain = 0; chain < count; chain++)); do
      printf '\nchain %d\nscan_in scan_in[%d]\nscan_out scan_out[%d]\nlength 1\nlockups 0\ninversions 1\n' \
        $chain $chain $chain
      printf '  1         flop   r1 SDFHx1_ASAP7_75t_R clk\nend\n'
    done
  } > "$file"
}

write_chains "$GOOD/road_tile/road_tile.chains" 4
write_chains "$GOOD/road_matcher/road_matcher.chains" 32

# Bad inputs, each a good file broken in one way
head -n 30 "$GOOD/road_tile/road_tile.lef" > "$BAD/road_tile_truncated.lef"
head -n 40 "$GOOD/road_matcher/road_matcher_fast.lib" > "$BAD/road_matcher_fast_truncated.lib"
head -n 30 "$GOOD/road_matcher/road_matcher.spef" > "$BAD/road_matcher_truncated.spef"
sed 's/\[get_ports q\]/[get_ports cand_data]/' "$GOOD/road_tile/constraints/road_tile/tile.sdc" > "$BAD/tile_unknown_port.sdc"
sed 's/INVx1_ASAP7_75t_R/INVx1_ASAP7_75t_Q/' "$GOOD/road_tile/road_tile.v" > "$BAD/road_tile_unknown_cell.v"
awk '/^chain 31$/ {exit} {print}' "$GOOD/road_matcher/road_matcher.chains" > "$BAD/road_matcher_31_chains.chains"

# GDS of both levels, and a tile GDS whose top cell is not the tile
write_gds() {
  "$PYTHON_EXE" - "$@" <<'EOF'
import sys
import klayout.db as klayout

folder, tile_name = sys.argv[1], sys.argv[2]
layout = klayout.Layout()
layout.dbu = 0.00025
layer = layout.layer(10, 0)
tile = layout.create_cell(tile_name)
tile.shapes(layer).insert(klayout.DBox(0, 0, 10.8, 5.4))
layout.write(f"{folder}/road_tile/road_tile.gds")

layout = klayout.Layout()
layout.dbu = 0.00025
layer = layout.layer(10, 0)
top = layout.create_cell("road_matcher")
tile = layout.create_cell("road_tile")
tile.shapes(layer).insert(klayout.DBox(0, 0, 10.8, 5.4))
bank = layout.create_cell("fakeram_256x64")
for index in range(8):
    top.insert(klayout.DCellInstArray(tile.cell_index(), klayout.DTrans(10.8 * (index // 2), 21.6 * (index % 2))))
for index in range(12):
    top.insert(klayout.DCellInstArray(bank.cell_index(), klayout.DTrans(3.6 * index, 10.8)))
top.shapes(layer).insert(klayout.DBox(0, 0, 43.2, 27.0))
layout.write(f"{folder}/road_matcher/road_matcher.gds")
EOF
}

# Cases: a name, the change to a copy of the good hand-off, the line that
# the check must print (pass for none), the check and its arguments
failures=0
results=()

run_case() {
  local name=$1 change=$2 expect=$3 check=$4
  shift 4
  local folder=$WORK/cases/$name
  rm -rf "$folder"
  cp -r "$GOOD" "$folder"
  write_gds "$folder" road_tile
  eval "$change"

  local log=$WORK/cases/$name.log
  if [[ $check == manifest ]]; then
    "$PYTHON_EXE" scripts/handoff/manifest.py "$folder" --commit "$(git rev-parse HEAD)" "$@" > "$log" 2>&1
  else
    "$PYTHON_EXE" scripts/handoff/readback.py "$folder" --work "$WORK/cases/$name.readback" "$@" > "$log" 2>&1
  fi
  local status=$?
  cat "$log"

  local verdict
  if [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && ! grep -q "FAIL" "$log"; then
      verdict="PASS  $name: $check passes on the good hand-off"
    else
      verdict="FAIL  $name: $check fails on the good hand-off (exit $status)"
    fi
  else
    if [[ $status -ne 0 ]] && grep -qF "$expect" "$log"; then
      verdict="PASS  $name: $check fails as it must: $(grep -F "$expect" "$log" | head -n 1)"
    else
      verdict="FAIL  $name: $check did not fail with '$expect' (exit $status)"
    fi
  fi
  [[ $verdict == FAIL* ]] && failures=$((failures + 1))
  results+=("test_checks: $verdict")
  echo "test_checks: $verdict"
}

run_case good_manifest true pass manifest
run_case good_readback true pass readback

run_case missing_spef 'rm $folder/road_tile/road_tile.spef' \
  "manifest: FAIL  road_tile/road_tile.spef is missing" manifest
run_case missing_spef_readback 'rm $folder/road_tile/road_tile.spef' \
  "readback: FAIL  road_tile/road_tile.v+spef (func): road_tile.spef is missing" readback --levels road_tile
run_case missing_chain 'cp $BAD/road_matcher_31_chains.chains $folder/road_matcher/road_matcher.chains' \
  "manifest: FAIL  road_matcher/road_matcher.chains: chain 31 is missing" manifest
run_case truncated_lef 'cp $BAD/road_tile_truncated.lef $folder/road_tile/road_tile.lef' \
  "readback: FAIL  road_tile/road_tile.lef" readback --levels road_tile
run_case truncated_liberty 'cp $BAD/road_matcher_fast_truncated.lib $folder/road_matcher/road_matcher_fast.lib' \
  "readback: FAIL  road_matcher/road_matcher_fast.lib" readback --levels road_matcher
run_case truncated_spef 'cp $BAD/road_matcher_truncated.spef $folder/road_matcher/road_matcher.spef' \
  "readback: FAIL  road_matcher/road_matcher.v+spef (func)" readback --levels road_matcher
run_case unknown_cell 'cp $BAD/road_tile_unknown_cell.v $folder/road_tile/road_tile.v' \
  "readback: FAIL  road_tile/road_tile.v+spef (func)" readback --levels road_tile
run_case unknown_port 'cp $BAD/tile_unknown_port.sdc $folder/road_tile/constraints/road_tile/tile.sdc' \
  "readback: FAIL  road_tile/constraints/road_tile/shift.sdc" readback --levels road_tile
run_case wrong_top_cell 'write_gds $folder road_matcher_old' \
  "readback: FAIL  road_tile/road_tile.gds: top cells ['road_matcher_old']" readback --levels road_tile

echo
printf '%s\n' "${results[@]}"
echo "test_checks: $(( ${#results[@]} - failures )) of ${#results[@]} cases as expected; work in $WORK"
[[ $failures -eq 0 ]]
