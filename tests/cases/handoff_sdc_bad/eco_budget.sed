/-max .*\[get_ports {snoop0_valid}\]$/s/^set_input_delay 450\.0000 /set_input_delay 455.0000 /
