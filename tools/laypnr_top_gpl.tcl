# laypnr's own settings for the top's global placement, kept in the design
# for every later stage.
# Without a timing aim the repairs still buffer the nets that they judge
# exposed to switching neighbours: resets, the tiles' inputs and the wires
# over the tiles. No limit of the specification asks for these. At the top
# they took the placement's repair from +58% to +97% of the movable area,
# and put about 1,500 buffers of BUFx8 to BUFx16f into the window around
# R store 0 (148 without them), where detailed routing then stalled.
set_signoff_parts -noise_cures 0
