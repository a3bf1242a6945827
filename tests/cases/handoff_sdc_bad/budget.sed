/-max .*\[get_ports {snoop_valid}\]$/s/^set_input_delay 550\.0000 /set_input_delay 555.0000 /
