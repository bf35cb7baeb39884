# Borax-TSE ECO extraction

source [file join [file dirname [info script]] eco_common.tcl]
eco_require {ECO_EXTRACT_INPUT ECO_EXTRACT_SPEF RCX_RULES}

read_db $::env(ECO_EXTRACT_INPUT)
eco_extract $::env(ECO_EXTRACT_SPEF)
