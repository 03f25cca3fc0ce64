#!/usr/bin/env python3
# Scale SPEF wire parasitics

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cap", type=float, required=True)
    parser.add_argument("--res", type=float, required=True)
    args = parser.parse_args()

    nets = 0
    caps = 0
    resistors = 0
    cap_sum = [0.0, 0.0]
    res_sum = [0.0, 0.0]
    section = None

    # Scale only the *CAP and *RES values and each net's total. Pin
    # capacitance comes from Liberty, so the *CONN lines are copied as they
    # are.
    with open(args.source) as source, open(args.target, "w") as target:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                target.write(line)
                continue
            head = words[0]
            if head == "*D_NET":
                if section is not None:
                    sys.exit(f"scale_spef: line {number}: *D_NET inside a net")
                nets += 1
                section = "net"
                words[2] = f"{float(words[2]) * args.cap:.6g}"
                target.write(" ".join(words) + "\n")
            elif head in ("*R_NET", "*D_PNET", "*R_PNET"):
                sys.exit(f"scale_spef: line {number}: {head} is not handled")
            elif section is None:
                target.write(line)
            elif head == "*END":
                section = None
                target.write(line)
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
                target.write(line)
            elif section == "*CONN" and head in ("*I", "*P", "*N"):
                target.write(line)
            elif section == "*CAP" and head.isdigit() and len(words) in (3, 4):
                value = float(words[-1])
                words[-1] = f"{value * args.cap:.6g}"
                caps += 1
                cap_sum[0] += value
                cap_sum[1] += float(words[-1])
                target.write(" ".join(words) + "\n")
            elif section == "*RES" and head.isdigit() and len(words) == 4:
                value = float(words[-1])
                words[-1] = f"{value * args.res:.6g}"
                resistors += 1
                res_sum[0] += value
                res_sum[1] += float(words[-1])
                target.write(" ".join(words) + "\n")
            else:
                sys.exit(f"scale_spef: line {number}: not understood in {section}: {line.strip()}")

    if section is not None:
        sys.exit("scale_spef: the file ends inside a net")
    if not nets or not caps or not resistors:
        sys.exit(f"scale_spef: {nets} nets, {caps} capacitances and {resistors} resistances found")

    # report the totals as a check of the factors
    print(f"scale_spef: {nets} nets, {caps} capacitances x {args.cap}, {resistors} resistances x {args.res}")
    print(f"scale_spef: sum of *CAP values {cap_sum[0]:.6g} to {cap_sum[1]:.6g} (x {cap_sum[1] / cap_sum[0]:.4f})")
    print(f"scale_spef: sum of *RES values {res_sum[0]:.6g} to {res_sum[1]:.6g} (x {res_sum[1] / res_sum[0]:.4f})")


if __name__ == "__main__":
    main()
