"""Pin channels of the macro column, found from the placed macros."""

import re

# Nets with more loads than this are selects, enables or resets that span the column
CONTROL_FANOUT = 16


def channel_of_macro(name):
    """Channel 0 holds the context pair, channel k + 1 the buffer pair of slice k."""
    if re.search(r"ctx_[ab]", name):
        return 0
    if match := re.search(r"slice\D*(\d)", name):
        return int(match.group(1)) + 1
    return None


def channel_boxes(block, inset=0):
    """Rows between the facing pin edges of each pair, across the pair's width, less the inset.

    The box is cut to whole rows and sites, because the detailed placer fails on a region edge
    inside a row (DPL-0017).
    """
    row = next(iter(block.getRows()))
    site_width = row.getSite().getWidth()
    row_height = row.getSite().getHeight()
    origin_x, origin_y = row.getOrigin()
    pairs = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            pairs.setdefault(channel_of_macro(inst.getName()), []).append(inst.getBBox())
    boxes = {}
    for channel, (first, second) in pairs.items():
        lower, upper = sorted((first, second), key=lambda box: box.yMin())
        x0 = min(lower.xMin(), upper.xMin()) + inset
        x1 = max(lower.xMax(), upper.xMax()) - inset
        y0 = lower.yMax() + inset
        y1 = upper.yMin() - inset
        # The cell-free strips beside the column reach into the wider context channel
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            if box.yMin() >= y0 and box.yMax() <= y1 or box.yMax() <= y0 or box.yMin() >= y1:
                continue
            if box.xMin() <= x0 < box.xMax():
                x0 = box.xMax()
            if box.xMin() < x1 <= box.xMax():
                x1 = box.xMin()
        x0 = origin_x + -(-(x0 - origin_x) // site_width) * site_width
        x1 = origin_x + (x1 - origin_x) // site_width * site_width
        y0 = origin_y + -(-(y0 - origin_y) // row_height) * row_height
        y1 = origin_y + (y1 - origin_y) // row_height * row_height
        boxes[channel] = (x0, y0, x1, y1)
    return boxes
