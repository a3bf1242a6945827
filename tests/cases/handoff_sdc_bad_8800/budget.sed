/-max .*\[get_ports {snoop_valid}\]$/s/^set_input_delay 600\.0000 /set_input_delay 605.0000 /
