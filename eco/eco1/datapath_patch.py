#!/usr/bin/env python3
"""Datapath part of the release 1.1 patch.

The profile read changes two groups of release 1.0 endpoints only by a term
that a few new gates can add in front of the register, and whose old logic
carries the tightest paths of the block (the lane data into result_q, and
cfg_out_ready into the response header). Copied from the patched netlist,
their cones put new gates in the middle of those paths; written here, the new
term joins at the register's D pin and the old D net stays as it is:

  out_data_q[i], i in 0..40:  D = D_old | (accept & header_result_q[i])
  out_data_q[63]:             D = D_old | (accept & opcode == 8)
  result_q[i], i in 0..47:    D = read_load ? read_data[i] : D_old

accept is the response unit's record_valid & record_ready (state RESPOND, no
word held), read_load is state WAIT with opcode 8, and read_data[i] is the
meter lane's M3 rates register that select_q[0] picks. Registers give QN, the
inverse of their value, so the gates below take that into account. The
equivalence check of the ECO netlist with the patched RTL proves the terms.

Reads the routed netlist and the patch of scripts/eco_copy_cones.py, and
writes the patch with these cells and connections added.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from eco_cones import EcoError, read_liberty, read_netlist  # noqa: E402

CELLS = {"INV": "INVx1", "AND2": "AND2x2", "AND3": "AND3x1", "AO21": "AO21x1", "AO22": "AO22x1", "AOI22": "AOI22x1",
         "NAND2": "NAND2x1", "OR2": "OR2x2"}
STATE_RESPOND = 6
STATE_WAIT = 5
READ_OPCODE = 8


class Builder:
    def __init__(self, start, patch):
        self.start = start
        self.patch = patch
        self.count = len(patch["cells"])
        self.nets = 0
        names = [cell["name"] for cell in patch["cells"]]
        self.prefix = "eco1_dp"
        if any(name.startswith(self.prefix) for name in names):
            raise EcoError("the patch already holds datapath cells")

    def register_qn(self, pattern):
        found = [name for name in self.start.by_name if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise EcoError(f"{len(found)} registers match {pattern}")
        pins = self.start.instances[self.start.by_name[found[0]]][2]
        return {"existing": self.start.names[pins["QN"]]}

    def pin_net(self, name, pin):
        pins = self.start.instances[self.start.by_name[name]][2]
        return {"existing": self.start.names[pins[pin]]}

    def cell(self, master, **pins):
        self.count += 1
        self.nets += 1
        output = f"{self.prefix}_net_{self.nets}"
        record = {"name": f"{self.prefix}_{self.count}", "master": f"{CELLS[master]}_ASAP7_75t_R", "pins": {}}
        for pin, net in pins.items():
            record["pins"][pin] = net
        record["pins"]["Y"] = output
        self.patch["cells"].append(record)
        return {"new": output}

    def inverter_input(self, name):
        """Input net of the inverter that drives the D pin of name, if D has no other load."""
        net = self.start.instances[self.start.by_name[name]][2]["D"]
        driver = self.start.drivers[net]
        if driver is None or driver[0] != "pin":
            return None
        _, master, pins = self.start.instances[driver[1]]
        loads = sum(1 for _, _, other in self.start.instances for pin, number in other.items()
                    if number == net and pin != "Y")
        if not master.startswith("INV") or loads != 1:
            return None
        return {"existing": self.start.names[pins["A"]]}

    def connect(self, name, pin, net):
        self.patch["connections"] = [item for item in self.patch["connections"]
                                     if not (item["instance"] == name and item["pin"] == pin)]
        self.patch["connections"].append({"instance": name, "pin": pin, "net": net})
        if {"instance": name, "pin": pin} not in self.patch["changed_endpoints"]:
            self.patch["changed_endpoints"].append({"instance": name, "pin": pin})


def state_is(builder, state_qn, value, opcode_8):
    # Decode a state from the QN outputs of the state register
    terms = []
    for bit in range(3):
        terms.append(builder.cell("INV", A=state_qn[bit]) if value >> bit & 1 else state_qn[bit])
    both = builder.cell("AND3", A=terms[0], B=terms[1], C=terms[2])
    return builder.cell("AND2", A=both, B=opcode_8) if opcode_8 is not None else both


def build(start, patch):
    builder = Builder(start, patch)
    request = r"u_config_request\."
    response = r"u_config_response\."
    state_qn = [builder.register_qn(request + rf"state\[{bit}\]\$\w+") for bit in range(3)]
    opcode_qn = [builder.register_qn(request + rf"opcode_q\[{bit}\]\$\w+") for bit in range(4)]
    select_qn = builder.register_qn(request + r"select_q\[0\]\$\w+")
    valid_qn = builder.register_qn(response + r"out_valid_q\$\w+")
    pending_qn = builder.register_qn(response + r"data_pending_q\$\w+")

    # Decode opcode 8, accept and read_load
    low_zero = builder.cell("AND3", A=opcode_qn[0], B=opcode_qn[1], C=opcode_qn[2])
    opcode_8 = builder.cell("AND2", A=builder.cell("INV", A=opcode_qn[3]), B=low_zero)
    respond = state_is(builder, state_qn, STATE_RESPOND, None)
    accept = builder.cell("AND3", A=respond, B=valid_qn, C=pending_qn)
    read_load = state_is(builder, state_qn, STATE_WAIT, opcode_8)
    read_hold = builder.cell("INV", A=read_load)
    select = builder.cell("INV", A=select_qn)

    # Response header: the read's result and its opcode
    header_qn = {}
    for register in patch["new_registers"]:
        match = re.fullmatch(request + r"header_result_q\[(\d+)\]\$\w+", register["name"])
        if match:
            header_qn[int(match.group(1))] = {"new": register["qn"]}
    if sorted(header_qn) != list(range(41)):
        raise EcoError(f"the patch holds {len(header_qn)} of the 41 header_result_q registers")
    accept_n = builder.cell("INV", A=accept)
    for bit in list(range(41)) + [63]:
        name = next((name for name in start.by_name
                     if re.fullmatch(response + rf"out_data_q\[{bit}\]\$\w+", name)), None)
        if name is None:
            raise EcoError(f"no out_data_q[{bit}]")
        # Take the input of an inverter that drives D_old alone, and leave
        # the inverter out: D = !x | t is one NAND2 of x and !t.
        inverted = builder.inverter_input(name)
        if bit == 63:
            term_n = builder.cell("NAND2", A=accept, B=opcode_8)
            term = opcode_8
        else:
            term_n = builder.cell("OR2", A=accept_n, B=header_qn[bit])
            term = builder.cell("INV", A=header_qn[bit])
        if inverted is not None:
            builder.connect(name, "D", builder.cell("NAND2", A=inverted, B=term_n))
        else:
            builder.connect(name, "D", builder.cell("AO21", A1=accept, A2=term, B=builder.pin_net(name, "D")))

    # Second word: the meter lane's rates
    for bit in range(48):
        field, index = ("m3_cir", bit - 24) if bit >= 24 else ("m3_pir", bit)
        lane = [builder.register_qn(rf"g_meter\[{meter}\]\.u_meter_lane/{field}\[{index}\]\$\w+") for meter in (0, 1)]
        data = builder.cell("AOI22", A1=select, A2=lane[1], B1=select_qn, B2=lane[0])
        name = next((name for name in start.by_name
                     if re.fullmatch(request + rf"result_q\[{bit}\]\$\w+", name)), None)
        if name is None:
            raise EcoError(f"no result_q[{bit}]")
        builder.connect(name, "D", builder.cell("AO22", A1=read_load, A2=data, B1=read_hold,
                                                B2=builder.pin_net(name, "D")))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="routed flat netlist")
    parser.add_argument("--patch", required=True, help="patch JSON, read and written again")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="hogfish_cmr")
    args = parser.parse_args()
    try:
        library = read_liberty(args.liberty)
        start = read_netlist(args.start, args.top, library)
        patch = json.loads(Path(args.patch).read_text())
        before = len(patch["cells"])
        build(start, patch)
    except (EcoError, OSError, KeyError, ValueError) as error:
        print(f"datapath_patch: FAIL {error}")
        return 1
    added = len(patch["cells"]) - before
    patch["figures"]["copied_cells"] = len(patch["cells"])
    patch["figures"]["datapath_cells"] = added
    patch["figures"]["changed_endpoints"] = len(patch["connections"])
    Path(args.patch).write_text(json.dumps(patch, indent=1) + "\n")
    print(f"datapath_patch: {added} cells for out_data_q[40:0], out_data_q[63] and result_q[47:0];"
          f" {len(patch['connections'])} endpoints in the patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
