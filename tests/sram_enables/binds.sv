// Checkers on the SRAM wrappers, the sequencer and the AHB slave
bind ddc_sram_256x32 ram_probe u_enable_probe (.*);
bind ddc_sram_256x128 ram_probe u_enable_probe (.*);
bind ddc_sram_256x64 ram_probe u_enable_probe (.*);
bind ddc_regfile_2clk bank_probe u_enable_probe (.*);
bind ddc_sequencer slot_schedule u_enable_schedule (.*);
bind ddc_ahb_slave ahb_writes u_enable_writes (.*);
