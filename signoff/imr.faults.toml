# sequencer
[[fault]]
patch = "tests/faults/mb_ctrl_chroma_choice_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mb_ctrl_window_enable_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mb_ctrl_state_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mb_ctrl_chroma_slot_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mb_ctrl_dc_terms_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mb_ctrl_dc_residual_component.patch"
fails = "bench"

# mode mapper
[[fault]]
patch = "tests/faults/mode_mapper_position_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mode_mapper_neighbour_bits_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mode_mapper_planar_stuck.patch"
fails = "bench"

# edge store
[[fault]]
patch = "tests/faults/edge_store_sync_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/edge_store_left_enable_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/edge_store_corner_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/edge_store_bottom_off_by_one.patch"
fails = "bench"
