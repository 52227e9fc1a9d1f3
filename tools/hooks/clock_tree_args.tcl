# laypnr's tree builder spends skew on timing unless a limit bounds it
lappend cts_args -max_skew $cts_max_skew
