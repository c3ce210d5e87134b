# laypnr settings beside OpenROAD's commands

# No limit of the specification asks for crosstalk cures, and on large blocks they filled the rows with buffers.
set_signoff_parts -noise_cures 0
