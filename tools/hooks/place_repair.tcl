# scan_en is under case analysis in the func mode, and laypnr's repair leaves
# such nets with all their loads unless it is asked for them.
repair_design -case_ports
