# Options of laypnr's own, by the command that takes them. The flow's settings
# give the values.
proc tool_options {command} {
    switch $command {
        clock_tree_synthesis {
            # Without a limit the tree builder spends skew on timing, which
            # moves the port registers off the mean arrival.
            return [list -max_skew $::clock_skew_limit -max_slew $::clock_slew_limit]
        }
        default { return {} }
    }
}
