
# A false path over functional inputs, which the exception check must refuse.
set_false_path -from [get_ports port_contain*]
