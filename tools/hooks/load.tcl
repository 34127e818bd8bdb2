# Extraction rules that sign-off uses for IHP, for any timing on extracted wires.
set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
