# elara_eom ECO

# ECOs on the top are written here as rounds on the routed database, once
# the top has been routed and frozen. No step of the flow runs this file yet.
