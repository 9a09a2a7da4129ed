#!/usr/bin/env python3
"""Write a stand-in tsf_tables_pkg for unit builds while the generated package is missing."""
import sys


def ratio(nominal, radius):
    value = nominal * 65536 / radius
    return int(value + 0.5)


def array(values, width):
    return "'{" + ", ".join(f"{width}'d{v}" for v in values) + "}"


def main(path):
    sigma1 = [ratio(250, 247.0 + 0.1 * m) for m in range(64)]
    sigma3 = [ratio(525, 521.0 + 0.15 * m) for m in range(64)]
    rho1 = [ratio(250, 362.0 + 0.35 * m) for m in range(64)]
    rho3 = [ratio(525, 362.0 + 0.35 * m) for m in range(64)]
    sigma1[63] = sigma3[63] = rho1[63] = rho3[63] = 0
    road_a = [10, 20, 24, 30]
    road_b = [12, 22, 24, 36]
    with open(path, "w") as out:
        out.write("// Stand-in written by tb/link/standin_tables.py for unit builds only.\n")
        out.write("package tsf_tables_pkg;\n")
        out.write(f"  localparam int NROAD = {len(road_a)};\n")
        out.write(f"  localparam logic [5:0] ROAD_A [NROAD] = {array(road_a, 6)};\n")
        out.write(f"  localparam logic [5:0] ROAD_B [NROAD] = {array(road_b, 6)};\n")
        out.write("  localparam logic [NROAD-1:0] ROAD_ENABLE = '1;\n")
        out.write(f"  localparam logic [17:0] SIGMA1 [64] = {array(sigma1, 18)};\n")
        out.write(f"  localparam logic [17:0] SIGMA3 [64] = {array(sigma3, 18)};\n")
        out.write(f"  localparam logic [17:0] RHO1 [64] = {array(rho1, 18)};\n")
        out.write(f"  localparam logic [17:0] RHO3 [64] = {array(rho3, 18)};\n")
        out.write("  localparam logic [7:0] W1 = 8'd176, W3 = 8'd192, M1 = 8'd20, M3 = 8'd24;\n")
        out.write("  localparam logic [3:0] LINK_SECTORS [6] = '{4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF};\n")
        out.write("endpackage\n")


if __name__ == "__main__":
    main(sys.argv[1])
