# Spare flop on the clock

# Moves the clock pin of spare_2_flop_1 from its tie cell onto the net of the clk port, which
# puts the spare on the clock tree.

import re


def apply(text, settings):
    text, count = re.subn(r" \( spare_2_flop_1 CLK \)", "", text)
    if count != 1:
        raise SystemExit("floorplan_spare_flop_clocked: spare_2_flop_1 CLK is on no net")
    text, count = re.subn(r"(\n\s*- (\S+) \( PIN clk \))", r"\1 ( spare_2_flop_1 CLK )", text, count=1)
    if count != 1:
        raise SystemExit("floorplan_spare_flop_clocked: no net of the clk port")
    print("floorplan_spare_flop_clocked: spare_2_flop_1 CLK moved onto the clk port's net")
    return text, settings
