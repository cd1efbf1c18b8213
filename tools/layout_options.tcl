# Options of laypnr's own, by the command that takes them. The flow's settings
# give the values.
proc tool_options {command} {
    switch $command {
        clock_tree_synthesis {
            # Without a limit the tree builder spends skew on timing, which
            # moves the port registers off the mean arrival.
            return [list -max_skew $::clock_skew_limit]
        }
        repair_timing {
            # An ECO's repair keeps the start's cells where they stand, the
            # clock tree with them, rebuilds no logic and changes only cells
            # of failing paths. Without the last two options it resized 17,870
            # cells, and padded 2,456 hold ends that met the margin with 2,352
            # buffers.
            return {-skip_cell_moves -skip_remap -few_cells -hold_missed_only}
        }
        default { return {} }
    }
}
