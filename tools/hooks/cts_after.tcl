# macro clock pins and forwarded-clock gates were moved onto the tree: even it out again
repair_clock_tree -max_skew $::clock_skew_aim -rounds 2
