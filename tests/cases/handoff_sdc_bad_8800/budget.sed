/-max .*\[get_ports {snoop_valid}\]$/s/^set_input_delay 500\.0000 /set_input_delay 505.0000 /
