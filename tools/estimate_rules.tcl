# ==================================================================
# estimate_rules.tcl
# Wire estimates from the extraction rules
# ==================================================================

# A hook of the layout tool, sourced where a script names it. After the
# layout tool's own set_extraction_rules_file, estimate_parasitics prices
# each wire from the rules that sign-off extracts with, in place of the
# platform's resistance and capacitance per layer.
set_extraction_rules_file [file join $::platform_dir rcx_patterns.rules]
