# Estimates that foretell extraction

set_extraction_rules_file $platform_dir/rcx_patterns.rules
