# laypnr's repairs keep a buffer alone behind a port only with this setting,
# which the database holds for the later stages.
set_opt_config -keep_port_buffers 1
