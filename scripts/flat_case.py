"""Writes the small two-level design of the failing cases of the flat checks."""

import argparse
from pathlib import Path

# a top with one flop and two partition instances, the far one clocked through a heavily loaded trunk net
BANK = """// written by scripts/flat_case.py
module ecmp_bank (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  BUFx2_ASAP7_75t_R clock_leaf (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk_leaf), .D(d), .QN(q));
endmodule
"""

TOP = """// written by scripts/flat_case.py
module dory_ecmp (clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;
  wire clk_near;
  wire clk_far;
  wire data;
  BUFx2_ASAP7_75t_R trunk_near (.A(clk), .Y(clk_near));
  BUFx2_ASAP7_75t_R trunk_far (.A(clk), .Y(clk_far));
  DFFHQNx1_ASAP7_75t_R top_reg (.CLK(clk_near), .D(d), .QN(data));
  ecmp_bank u_bank0 (.clk(clk_near), .d(data), .q(q0));
  ecmp_bank u_bank1 (.clk(clk_far), .d(data), .q(q1));
endmodule
"""

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM "scripts/flat_case.py"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""


def net(name, driver, loads, capacitance, resistance=10.0):
    # pins are (name, P for a port or I for an instance pin, direction)
    pins = [driver] + loads
    lines = [f"*D_NET {name} {capacitance:g}", "*CONN"]
    lines += [f"*{kind} {pin} {direction}" for pin, kind, direction in pins]
    lines.append("*CAP")
    lines += [f"{index} {pin} {capacitance / len(pins):g}" for index, (pin, _, _) in enumerate(pins, 1)]
    lines.append("*RES")
    lines += [f"{index} {driver[0]} {pin} {resistance:g}" for index, (pin, _, _) in enumerate(loads, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--far-clock-pf", type=float, required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    bank_nets = [
        net("clk", ("clk", "P", "I"), [("clock_leaf:A", "I", "I")], 0.001),
        net("clk_leaf", ("clock_leaf:Y", "I", "O"), [("data_reg:CLK", "I", "I")], 0.001),
        net("d", ("d", "P", "I"), [("data_reg:D", "I", "I")], 0.001),
        net("q", ("data_reg:QN", "I", "O"), [("q", "P", "O")], 0.001),
    ]
    top_nets = [
        net("clk", ("clk", "P", "I"), [("trunk_near:A", "I", "I"), ("trunk_far:A", "I", "I")], 0.002),
        net("clk_near", ("trunk_near:Y", "I", "O"), [("top_reg:CLK", "I", "I"), ("u_bank0:clk", "I", "I")], 0.002),
        net("clk_far", ("trunk_far:Y", "I", "O"), [("u_bank1:clk", "I", "I")], args.far_clock_pf, 200.0),
        net("d", ("d", "P", "I"), [("top_reg:D", "I", "I")], 0.001),
        net("data", ("top_reg:QN", "I", "O"), [("u_bank0:d", "I", "I"), ("u_bank1:d", "I", "I")], 0.002),
        net("q0", ("u_bank0:q", "I", "O"), [("q0", "P", "O")], 0.001),
        net("q1", ("u_bank1:q", "I", "O"), [("q1", "P", "O")], 0.001),
    ]
    (out / "bank.v").write_text(BANK)
    (out / "top.v").write_text(TOP)
    (out / "bank.spef").write_text(HEADER.format(design="ecmp_bank", ports="clk I\nd I\nq O") + "\n" + "\n".join(bank_nets))
    (out / "top.spef").write_text(HEADER.format(design="dory_ecmp", ports="clk I\nd I\nq0 O\nq1 O") + "\n" + "\n".join(top_nets))


if __name__ == "__main__":
    main()
