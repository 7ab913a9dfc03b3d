# Hold repair options

# Pad only the ends that miss the hold margin. By default the repair also pads ends that meet it
# narrowly, and at global route that put 1,473 buffers on 3 ends that missed (carrier-route-6).
set hold_options [list -hold_missed_only]
