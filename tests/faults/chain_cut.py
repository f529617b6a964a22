# deliberate test bug: scan chain 3 cut at the scan input of its 100th flop
import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/3_place.odb"
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()


def next_scan_input(net):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            return iterm
        signals = [other for other in iterm.getInst().getITerms() if other.getSigType() not in ("POWER", "GROUND")]
        if len(signals) == 2:
            output = next(other for other in signals if other.isOutputSignal())
            if output.getNet() is not None and (found := next_scan_input(output.getNet())):
                return found
    return None


scan_input = next_scan_input(block.findBTerm("scan_in[3]").getNet())
for _ in range(99):
    flop = scan_input.getInst()
    scan_output = next(iterm for iterm in flop.getITerms() if iterm.getMTerm().getName() in ("SO", "QN", "Q"))
    scan_input = next_scan_input(scan_output.getNet())
scan_input.disconnect()
print(f"scan input of {scan_input.getInst().getName()} disconnected")

odb.write_db(database, path)
