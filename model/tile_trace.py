"""Expected output words of one tile, in emission order.

Usage from a tile harness (W = 16 here)::

    from model import dm_model, tile_trace
    loads = [None, dm_model.preload_words(frame, table), ...]
    for word in tile_trace.tile_trace(loads, 16):
        ...  # word.step, word.slot, word.quarter, word.data, word.group

``loads[g]`` is the list of seven preload words that the feeder writes for the
block of group ``g`` (``None`` for an empty block, whose words are all zero).
Group 0 is always empty, so ``loads[0]`` must be ``None``. ``word.step`` is the
tile step in which the word's last index is packed, counted from step 0, the
first tile step after reset, and ``amp_valid`` is 1 in the cycle after it. The
tag on ``amp_tag`` is ``(word.slot << 2) | word.quarter``.

By default the trace runs until the quarter-3 word of the last listed group has
left, at visit 0 of group ``len(loads) + 4``. The groups after the list start
empty blocks, and the words that they finish by then are in the trace too. Pass
``steps`` to cut the trace after that many tile steps instead.
"""

from collections import namedtuple

from model import dm_model

TileWord = namedtuple("TileWord", "step slot quarter data group")

QUARTERS = 4
QUARTER_POSITIONS = 32
VISIT_STEPS = dm_model.SLOTS
PACK_STAGE = 4


def word_step(group, quarter):
    # branches make position v - 1 at visit v, so quarter q is complete at
    # visit 32 (q + 1); the quarter-3 visit is visit 0 of group g + 5, and the
    # index is packed in S5, four steps after that visit's S1
    visit = QUARTER_POSITIONS * (quarter + 1)
    return dm_model.GROUP_STEPS * group + VISIT_STEPS * visit + PACK_STAGE


def tile_trace(loads, width, steps=None):
    if loads and loads[0] is not None:
        raise ValueError("group 0 is always empty")
    if steps is None:
        steps = word_step(len(loads) - 1, QUARTERS - 1) + 1

    last_group = (steps - 1) // dm_model.GROUP_STEPS
    trace = []
    for group in range(last_group + 1):
        load = loads[group] if group < len(loads) else None
        if load is None:
            indices = dm_model.empty_block()
        else:
            indices = dm_model.preload_block(load, width)
        for quarter, data in enumerate(dm_model.tile_words(indices)):
            step = word_step(group, quarter)
            if step < steps:
                trace.append(TileWord(step, dm_model.group_slot(group), quarter, data, group))

    trace.sort(key=lambda word: word.step)
    return trace
