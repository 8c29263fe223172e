# the top at both corners, with the constraints of its routed layout
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_SUPPLY_RC)
set eco_extract [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
