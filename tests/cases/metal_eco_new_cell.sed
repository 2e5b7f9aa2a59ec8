# a new inverter for the commit acknowledge in place of the spare one; the stage must refuse it as an
# added cell before anything is routed
s/^set commit_inverter \[take_spare inv2 .*\]$/set commit_inverter [make_instance output_held_commit_inverter INVx2_ASAP7_75t_SL]/
