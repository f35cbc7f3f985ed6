# ============================================================================
# copy_done.toml    nets of the routed top that the patch joins
# ============================================================================

# Each port of copy_done.v is bound to a net of release 1.3's routed top.
# A function port takes every net whose value equals the expression on the
# random patterns, in either polarity as written, and the assignment joins
# the nearest of them. A sink port takes the net on a start pin, and its
# output partner moves that pin to the patch's net. reg() is a register's
# stored value, port() an input port, equal() a field compared with a
# constant.

patch = "eco/patch/copy_done.v"

# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

# Address and write-word fields take the register words on most patterns,
# so that every decode is seen true many times.
[patterns]
count = 16384
seed  = 1
words = [0, 1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 14, 15, 32, 33, 34]
fields = ["port:apb_addr:11:2", "reg:u_apb.write_word:9:0"]

# ----------------------------------------------------------------------------
# Resets and handshake
# ----------------------------------------------------------------------------

[function]
apb_rst           = "~reg('u_reset.u_sync_apb.sync_out')"
apb_rst_n         = "reg('u_reset.u_sync_apb.sync_out')"
cfg_req_n         = "~reg('u_apb.cfg_req')"
cfg_ack_n         = "~reg('u_apb.u_sync_cfg_ack.sync_out')"
clk_rst_seen_n    = "~reg('u_reset.u_sync_clk_in_apb.sync_out')"
commit_taken_n    = "~reg('u_apb.commit_taken')"

# Writes, from the write registers
write_high_clear  = "reg('u_apb.write_taken') & equal('reg:u_apb.write_word', 9, 4, 0)"
write_word_2      = "equal('reg:u_apb.write_word', 3, 2, 1)"
write_low_clear   = "equal('reg:u_apb.write_word', 1, 0, 0)"
write_data_2      = "reg('u_apb.write_data[2]')"
write_data_2_n    = "~reg('u_apb.write_data[2]')"
enable_write      = "(reg('u_apb.write_taken') & equal('reg:u_apb.write_word', 9, 0, 5)) | ~reg('u_reset.u_sync_apb.sync_out')"
enable_write_n    = "~((reg('u_apb.write_taken') & equal('reg:u_apb.write_word', 9, 0, 5)) | ~reg('u_reset.u_sync_apb.sync_out'))"

# Reads, from the ports in the access's setup phase
read_idle         = "~((port('apb_sel') & ~port('apb_write') & ~(port('apb_enable') & reg('u_apb.apb_ready'))) | ~reg('u_reset.u_sync_apb.sync_out'))"
read_word_0_n     = "~equal('port:apb_addr', 11, 2, 0)"
read_word_4_n     = "~equal('port:apb_addr', 11, 2, 4)"
read_word_5_n     = "~equal('port:apb_addr', 11, 2, 5)"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# rdata_N_new drives the pin that rdata_N_old was read from. An output
# port's pin is the input of the buffer that drives it.
[sink]
rdata_0_old = { pin = "u_apb.apb_rdata[0]/D", new = "rdata_0_new" }
rdata_1_old = { pin = "u_apb.apb_rdata[1]/D", new = "rdata_1_new" }
rdata_2_old = { pin = "u_apb.apb_rdata[2]/D", new = "rdata_2_new" }
irq_old     = { port = "irq", new = "irq_new" }

# ----------------------------------------------------------------------------
# Worst hold paths
# ----------------------------------------------------------------------------

# The top's three worst sign-off hold paths of release 1.3 (+0.8 to +0.9 ps
# at FF) run from north_data to upper_data of u_pusch through one inverter,
# beside islands 26 and 55. Spares within this distance of their registers
# are not used, so that the ECO's wires keep away from them.
[keep_away]
registers   = ["u_pusch.north_data[341]", "u_pusch.upper_data[341]",
               "u_pusch.north_data[329]", "u_pusch.upper_data[329]",
               "u_pusch.north_data[340]", "u_pusch.upper_data[340]"]
distance_um = 12.0
