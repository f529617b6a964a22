# deliberate test bug: one clk_core spare flop moved behind a unit's clock gate
import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/6_final.odb"
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()


def clock_port(net):
    while net is not None:
        if list(net.getBTerms()):
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
        net = next((iterm for iterm in inputs if iterm.getSigType() == "CLOCK"), inputs[0]).getNet()
    return None


gates = sorted((inst for inst in block.getInsts() if inst.getMaster().findMTerm("GCLK") is not None), key=lambda inst: inst.getName())
gate = next(inst for inst in gates if clock_port(inst.findITerm("CLK").getNet()) == "clk_core")
flops = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_") and inst.findITerm("SI") is not None), key=lambda inst: inst.getName())
flop = next(inst for inst in flops if clock_port(inst.findITerm("CLK").getNet()) == "clk_core")

clock = flop.findITerm("CLK")
clock.disconnect()
clock.connect(gate.findITerm("GCLK").getNet())
print(f"{flop.getName()} clocked by {gate.getName()}")

odb.write_db(database, path)
