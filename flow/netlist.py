"""Netlist queries shared by the OpenDB scripts."""


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def tie_driven(iterm):
    net = iterm.getNet()
    if net is None:
        return True
    source = driver(net)
    return source is not None and source.getInst().getMaster().getName().startswith("sg13g2_tie")


def macro_inputs(macro):
    """Signal inputs of a macro that logic drives, leaving out the tied BIST and delay pins."""
    return [iterm for iterm in macro.getITerms()
            if iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getIoType() == "INPUT" and not tie_driven(iterm)]
