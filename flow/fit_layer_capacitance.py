#!/usr/bin/env python3
# ============================================================================
# fit_layer_capacitance.py : capacitance per um of each layer, by least squares
# ============================================================================
import argparse
import sys

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="table of flow/reports/layer_capacitance.tcl")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="corner scale of the table's capacitance, divided out")
    args = parser.parse_args()

    with open(args.table) as reader:
        header = reader.readline().split()[1:]
    layers = header[1:-2]
    data = numpy.loadtxt(args.table, comments="#", ndmin=2)
    if data.shape[0] < 1000 or data.shape[1] != len(header):
        sys.exit(f"{args.table}: {data.shape[0]} nets of {data.shape[1]} columns, "
                 f"expected 1000 or more of {len(header)}")

    lengths = data[:, 1:1 + len(layers)]
    capacitance = data[:, -1] * 1e12 / args.scale
    fit, _, rank, _ = numpy.linalg.lstsq(lengths, capacitance, rcond=None)
    if rank < len(layers) or (fit <= 0).any():
        sys.exit(f"no fit: rank {rank}, values {fit}")

    error = numpy.abs(lengths @ fit - capacitance) / capacitance
    print(f"{data.shape[0]} nets, median error of the fit {100 * numpy.median(error):.1f}%")
    print(f"{'layer':8s} {'length_mm':>10s} {'pF_per_um':>11s}")
    for layer, length, value in zip(layers, lengths.sum(axis=0) / 1000, fit):
        print(f"{layer:8s} {length:10.0f} {value:11.4e}")
    weighted = (lengths.sum(axis=0) @ fit) / lengths.sum()
    print(f"{'mean':8s} {lengths.sum() / 1000:10.0f} {weighted:11.4e}")


if __name__ == "__main__":
    main()
