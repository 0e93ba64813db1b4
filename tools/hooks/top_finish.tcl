# The routed top still has shorts, and laypnr's extractor keeps no parasitics
# for a layout with connection faults unless it is told to.
set extraction_options {-allow_connection_faults}
