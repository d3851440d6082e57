# ==============================================================================
# czt_engine_views.sdc : functional constraints for the block's timing views
# ==============================================================================

# The functional constraints are run from their own file, less the line that
# sets a driving cell on the inputs. A timing model can count that cell (about
# 25 ps of sg13g2_buf_4) into every arc from an input, and the top counts its
# own driver again, so hold at the top would read better than flat timing.
set func_sdc_file [file join [file dirname [info script]] czt_engine_func.sdc]
set channel [open $func_sdc_file]
set func_sdc_text [read $channel]
close $channel

set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $func_sdc_text {} func_sdc_text]
if {$dropped != 1} {
    error "czt_engine_views.sdc: $dropped set_driving_cell lines in $func_sdc_file, expected 1"
}
eval $func_sdc_text
