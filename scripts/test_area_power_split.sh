#!/bin/sh
# The area and power split must fail, not print a table, on a netlist that it cannot read in full.
set -u
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
status=0
good="module t (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \\u_regs.flag\$_DFF_P_  (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R _2_ (.A(n2), .Y(y));
endmodule"
printf '%s\n' "$good" > "$dir/good.v"
if ! python3 scripts/area_power_split.py --synth "$dir/good.v" > "$dir/good.txt"; then
  echo "test_area_power_split FAIL: a readable netlist was refused"; cat "$dir/good.txt"; status=1
fi
grep -q "^registers " "$dir/good.txt" || { echo "test_area_power_split FAIL: no row for the register's unit"; status=1; }
# an unknown master, an unparsed statement, a register of no unit, a loop
printf '%s\n' "$good" | sed 's/INVx1_ASAP7_75t_R _2_/NOSUCHCELL _2_/' > "$dir/master.v"
printf '%s\n' "$good" | sed 's/INVx1_ASAP7_75t_R _2_ (/INVx1_ASAP7_75t_R (/' > "$dir/statement.v"
printf '%s\n' "$good" | sed 's/u_regs.flag/u_other.flag/' > "$dir/unit.v"
printf '%s\n' "$good" | sed 's/_1_ (.A(a)/_1_ (.A(n1)/' > "$dir/loop.v"
for case in master statement unit loop; do
  if python3 scripts/area_power_split.py --synth "$dir/$case.v" > "$dir/$case.txt" 2>&1; then
    echo "test_area_power_split FAIL: the $case case passed"; status=1
  elif ! grep -q "area_power_split FAIL" "$dir/$case.txt"; then
    echo "test_area_power_split FAIL: the $case case gave no verdict line"; status=1
  fi
done
[ $status -eq 0 ] && echo "test_area_power_split pass: 1 netlist read, 4 damaged ones refused"
exit $status
