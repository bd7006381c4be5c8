# elara_eom coverage exclusions
