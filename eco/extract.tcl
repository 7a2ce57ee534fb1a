# ----------------------------------------------------------------------
# extract.tcl         Parasitics of the routed ECO database
# ----------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own that writes only the SPEF.

read_db $::env(ECO_IN)
source flow/platform.tcl

# The kit's cut resistances, which the technology abstract leaves out
# (platform setRC.tcl, ohms a cut)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
