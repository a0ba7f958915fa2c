"""usage: openroad -python -exit flow/route_opens.py ROUTED.odb [--list 20]
"""

import argparse
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech


def fail(message):
    print(f"route_opens: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
parser.add_argument("odb")
parser.add_argument("--list", type=int, default=20)
args = parser.parse_args()

if not Path(args.odb).is_file():
    fail(f"cannot read {args.odb}")
start = time.monotonic()
tech = Tech()
design = Design(tech)
print(f"route_opens: database {args.odb}")
design.readDb(args.odb)
block = design.getBlock()
if block is None:
    fail(f"{args.odb} holds no block")

# The detailed router writes every segment as a path of its own and tags no pins. Ordering the wires, as
# extraction does, rebuilds each net as trees from the pin shapes it touches: each PATH opcode starts a
# tree, and JUNCTION and SHORT opcodes branch off a shape already written.
odb.orderWires(design.getLogger(), block)


def pieces(net):
    owner = {}
    piece_of_shape = {}
    term_piece = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    current = None

    def find(piece):
        while owner[piece] != piece:
            piece = owner[piece]
        return piece

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            current = len(owner)
            owner[current] = current
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            current = piece_of_shape.get(decoder.getJunctionValue())
            if current is None:
                return None, set()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.RECT):
            piece_of_shape[decoder.getJunctionId()] = current
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            term = decoder.getITerm() if opcode == odb.dbWireDecoder.ITERM else decoder.getBTerm()
            key = (opcode, term.getId())
            # two trees on one pin are joined by the pin's own metal
            if key in term_piece:
                owner[find(current)] = find(term_piece[key])
            term_piece[key] = current
    return len({find(piece) for piece in owner}), set(term_piece)


# signal and clock nets with two pins or more
checked = 0
skipped = 0
opens = []
for net in block.getNets():
    terms = {(odb.dbWireDecoder.ITERM, iterm.getId()) for iterm in net.getITerms()}
    terms |= {(odb.dbWireDecoder.BTERM, bterm.getId()) for bterm in net.getBTerms()}
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or len(terms) < 2:
        skipped += 1
        continue
    checked += 1
    if net.getWire() is None:
        opens.append(f"{net.getName()}: {len(terms)} pins and no wire")
        continue
    if not net.isWireOrdered():
        opens.append(f"{net.getName()}: its wire could not be ordered")
        continue
    count, reached = pieces(net)
    if count is None:
        opens.append(f"{net.getName()}: a branch starts from a shape that is not in the wire")
        continue
    faults = []
    if count > 1:
        faults.append(f"wire in {count} pieces")
    missing = len(terms - reached)
    if missing:
        faults.append(f"{missing} of {len(terms)} pins not reached")
    if faults:
        opens.append(f"{net.getName()}: {', '.join(faults)}")

print(f"route_opens: {checked} nets checked, {skipped} left out (power, special or one pin), {time.monotonic() - start:.1f} s")
if checked == 0:
    fail("no routed signal net in the database")
for line in opens[: args.list]:
    print(f"route_opens: open {line}")
if len(opens) > args.list:
    print(f"route_opens: and {len(opens) - args.list} more")
if opens:
    names = [line.split(":")[0] for line in opens[:3]]
    more = ", ..." if len(opens) > 3 else ""
    fail(f"{len(opens)} open net{'s' if len(opens) > 1 else ''}: {', '.join(names)}{more}")
print("route_opens: PASS every net is one piece of wire that reaches each of its pins")
