/-max .*\[get_ports {snoop_valid}\]$/s/^set_input_delay 680\.0000 /set_input_delay 685.0000 /
