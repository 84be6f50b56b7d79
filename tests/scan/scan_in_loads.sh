#!/usr/bin/env bash
# ============================================================================
# scan_in_loads.sh
# scripts/check_scan_in_loads.py on small netlists, good and bad
# ============================================================================
# The check must pass on a netlist that meets its premise and fail on each
# bad one: a scan input that reaches a functional data pin, a flop whose
# scan enable is not scan_en alone, a partition whose scan_en pin comes from
# logic, and a netlist that cannot be read.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/tests/scan_in_loads
mkdir -p "$out"

cat > "$out/part.v" <<'V'
module pol_part (clk, scan_en, scan_in, scan_out, d, q);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;
 output q;
 wire n1;
 wire se;
 sg13g2_buf_2 input1 (.A(scan_in[1]), .X(n1));
 sg13g2_buf_4 se_buf (.A(scan_en), .X(se));
 sg13g2_sdfrbp_1 r0 (.CLK(clk), .D(d), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(se), .Q(scan_out[0]));
 sg13g2_sdfrbp_1 r1 (.CLK(clk), .D(d), .RESET_B(1'b1), .SCD(n1), .SCE(se), .Q(scan_out[1]));
 sg13g2_antennanp diode1 (.A(n1));
 assign q = scan_out[0];
endmodule
V

write_top() {  # $1: file, $2: the load of scan_in[1], $3: SCE net of r2, $4: u_part's scan_en
  cat > "$1" <<V
module nith_pol (clk, scan_en, test_mode, scan_in, scan_out, d);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;
 wire s1;
 wire se;
 wire mixed;
 wire p0;
 wire p1;
 sg13g2_buf_16 input1 (.A(scan_in[1]), .X(s1));
 sg13g2_buf_4 se_buf (.A(scan_en), .X(se));
 sg13g2_or2_1 mix (.A(scan_en), .B(test_mode), .X(mixed));
 pol_part u_part (.clk(clk), .scan_en($4), .scan_in({s1, scan_in[0]}), .scan_out({p1, p0}), .d(d), .q());
 sg13g2_sdfrbp_1 r2 (.CLK(clk), .D(d), .RESET_B(1'b1), .SCD($2), .SCE($3), .Q(scan_out[0]));
 assign scan_out[1] = p1;
endmodule
V
}

check() {  # $1: expected exit (0 pass, 1 fail), $2: label, $3: top netlist
  set +e
  python3 scripts/check_scan_in_loads.py --top "$3" --part "$out/part.v" --chains 0-1 > "$out/$2.log" 2>&1
  local status=$?
  set -e
  if [[ $status -ne $1 ]]; then
    echo "FAIL $2: exit $status, expected $1"; cat "$out/$2.log"; exit 1
  fi
  echo "ok $2 (exit $status): $(tail -n 1 "$out/$2.log")"
}

# Good: scan_in[0] enters the partition, scan_in[1] both the partition and r2
write_top "$out/good.v" "p0" "se" "se"
sed -i 's/\.SCD(p0)/.SCD(s1)/' "$out/good.v"
check 0 good "$out/good.v"

# scan_in[1] on a functional data pin
write_top "$out/data_pin.v" "s1" "se" "se"
sed -i 's/\.D(d), \.RESET_B(1.b1), \.SCD(s1)/.D(s1), .RESET_B(1'"'"'b1), .SCD(p0)/' "$out/data_pin.v"
check 1 data_pin "$out/data_pin.v"

# r2's scan enable mixed with test_mode
write_top "$out/mixed_enable.v" "s1" "mixed" "se"
check 1 mixed_enable "$out/mixed_enable.v"

# The partition's scan_en from logic
write_top "$out/part_enable.v" "s1" "se" "mixed"
check 1 part_enable "$out/part_enable.v"

# A statement that the reader does not know
write_top "$out/unread.v" "s1" "se" "se"
sed -i 's/^ wire s1;/ wire s1;\n always @(posedge clk) s1 <= d;/' "$out/unread.v"
check 1 unread "$out/unread.v"
echo "scan_in_loads: all cases as expected"
