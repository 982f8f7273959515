/reset_sync u_rx_reset (/,/);/s/\.test_mode (test_mode)/.test_mode (test_mode \&\& lane != 1)/
