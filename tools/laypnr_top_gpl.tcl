# laypnr's own settings for the top's global placement, kept in the design
# for every later stage.
# Without a timing aim the repairs still buffer the nets that they judge
# exposed to switching neighbours: resets, the tiles' inputs and the wires
# over the tiles. No limit of the specification asks for these; at the top
# they came to 14,500 buffers at global placement, heaped around R store 0.
set_signoff_parts -noise_cures 0
