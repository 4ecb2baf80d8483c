# settings of the 1.1 GHz grade: those of releases 1.0 and 1.1, with the grade's clocks. They are set for the
# constraints here and in the environment, which programs started from a stage inherit.
source flow/base_settings.tcl
foreach {name value} {core_period 909 core_setup_uncertainty 27.3 cfg_period 1818 cfg_setup_uncertainty 54.6} {
    set ::$name $value
    set ::env($name) $value
}
