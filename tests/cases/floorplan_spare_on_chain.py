# Spare flop on a scan chain

# Adds spare_4_flop_0 to the end of the first chain of the chain report.


def apply(text, settings):
    return text, settings


def apply_chains(chain_text):
    if not chain_text or "\nchain 1 " not in chain_text:
        raise SystemExit("floorplan_spare_on_chain: the chain report has no second chain")
    print("floorplan_spare_on_chain: spare_4_flop_0 added to chain 0")
    return chain_text.replace("\nchain 1 ", "\n  spare_4_flop_0\nchain 1 ", 1)
