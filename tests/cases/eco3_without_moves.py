#!/usr/bin/env python3
# ============================================================================
# eco3_without_moves.py : ECO 3's netlist edit with no pin moved
# ============================================================================
"""The edit of flow/eco3/edit_list.py without its pin moves: the delay flops
are there, but the published pointer still reads read_taken."""

import importlib.util
import pathlib
import sys

path = pathlib.Path(__file__).resolve().parents[2] / "flow" / "eco3" / "edit_list.py"
spec = importlib.util.spec_from_file_location("edit_list", path)
edit_list = importlib.util.module_from_spec(spec)
spec.loader.exec_module(edit_list)

netlist = edit_list.Netlist(sys.argv[1])
lines = [line for line in edit_list.edits(netlist) if not line.startswith("move ")]
edit_list.apply(netlist, lines, sys.argv[2])
