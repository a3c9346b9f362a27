# laypnr: estimates then foretell extraction by the platform's rules
set_extraction_rules_file $::platform_dir/rcx_patterns.rules

# laypnr: repair weighs area against period, and by default stopped with
# setup still missed while the core had room; area counts for little here
set_opt_config -area_per_period 20
