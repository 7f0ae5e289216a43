import re


# Buffers and the hold repair's delay cells may lie between two flops of a chain.
def driver(net):
    while net is not None:
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            return drivers[0]
        net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
    return None
