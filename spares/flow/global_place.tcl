set stage_input build/flow/scan/ebro_xpe.odb
source flow/open_stage.tcl
read_sdc constraints/func.sdc
source flow/regions.tcl

global_placement -timing_driven -density $place_density
foreach region $placement_regions {
    odb::dbRegion_destroy $region
}

# spare clusters, ahead of the scan stitch so that it takes the spare flops into the chains
source flow/spares.tcl
source flow/scan_stitch.tcl

file mkdir build/flow/global
write_db build/flow/global/ebro_xpe.odb
write_def build/flow/global/ebro_xpe.def
write_verilog build/flow/global/ebro_xpe.v
