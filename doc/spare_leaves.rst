.. Written by make spare-leaves from the routed layout; not edited by hand.

.. list-table:: Clock leaves with a register within 25 um of each full cluster
   :header-rows: 1

   * - cluster
     - place (um)
     - free-tree leaves
     - gated leaves
     - clock gates of those leaves
     - ring_clk leaves
   * - c00
     - 3.5, 3.0
     - 0
     - 6
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``
     - 1
   * - c01
     - 24.8, 3.0
     - 0
     - 11
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``
     - 0
   * - c02
     - 46.1, 3.0
     - 0
     - 12
     - ``u_angle_solver.u_clock_gate``
     - 0
   * - c03
     - 67.4, 3.0
     - 0
     - 14
     - ``u_angle_solver.u_clock_gate``
     - 0
   * - c04
     - 88.8, 3.0
     - 0
     - 17
     - ``u_angle_solver.u_clock_gate``
     - 0
   * - c05
     - 110.2, 3.0
     - 2
     - 30
     - ``u_angle_solver.u_clock_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c06
     - 131.5, 3.0
     - 1
     - 20
     - ``u_angle_solver.u_clock_gate``
     - 0
   * - c07
     - 152.8, 3.0
     - 2
     - 48
     - ``u_angle_solver.u_clock_gate``, ``u_report.g_entry\[0\].u_entry_gate``, ``u_report.g_entry\[1\].u_entry_gate``, ``u_report.g_entry\[2\].u_entry_gate``, ``u_report.g_entry\[3\].u_entry_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c08
     - 174.2, 3.0
     - 2
     - 33
     - ``u_angle_solver.u_clock_gate``, ``u_report.g_entry\[0\].u_entry_gate``, ``u_report.g_entry\[1\].u_entry_gate``, ``u_report.g_entry\[2\].u_entry_gate``, ``u_report.g_entry\[3\].u_entry_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c09
     - 195.5, 3.0
     - 1
     - 8
     - ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c10
     - 3.5, 21.7
     - 1
     - 19
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``
     - 5
   * - c11
     - 24.8, 21.7
     - 0
     - 30
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``
     - 9
   * - c12
     - 46.1, 21.7
     - 1
     - 29
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``
     - 1
   * - c13
     - 67.4, 21.7
     - 1
     - 24
     - ``u_angle_solver.u_clock_gate``
     - 0
   * - c14
     - 88.8, 21.7
     - 2
     - 41
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c15
     - 110.2, 21.7
     - 3
     - 39
     - ``u_angle_solver.u_clock_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c16
     - 131.5, 21.7
     - 2
     - 52
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_entry\[0\].u_entry_gate``, ``u_report.g_entry\[1\].u_entry_gate``, ``u_report.g_entry\[2\].u_entry_gate``, ``u_report.g_entry\[3\].u_entry_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c17
     - 152.8, 21.7
     - 2
     - 67
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_entry\[0\].u_entry_gate``, ``u_report.g_entry\[1\].u_entry_gate``, ``u_report.g_entry\[2\].u_entry_gate``, ``u_report.g_entry\[3\].u_entry_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c18
     - 174.2, 21.7
     - 2
     - 52
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_entry\[0\].u_entry_gate``, ``u_report.g_entry\[1\].u_entry_gate``, ``u_report.g_entry\[2\].u_entry_gate``, ``u_report.g_entry\[3\].u_entry_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c19
     - 195.5, 21.7
     - 1
     - 13
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_entry\[2\].u_entry_gate``, ``u_report.g_entry\[3\].u_entry_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c20
     - 3.5, 40.3
     - 3
     - 19
     - ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``
     - 13
   * - c21
     - 24.8, 40.3
     - 2
     - 41
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``
     - 21
   * - c22
     - 46.1, 40.3
     - 2
     - 33
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``, ``u_search.u_clock_gate``
     - 8
   * - c23
     - 67.4, 40.3
     - 5
     - 27
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``, ``u_covariance.u_clock_gate``, ``u_search.u_clock_gate``
     - 0
   * - c24
     - 88.8, 40.3
     - 4
     - 34
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``, ``u_search.u_clock_gate``
     - 0
   * - c25
     - 110.2, 40.3
     - 5
     - 42
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``, ``u_search.u_clock_gate``
     - 0
   * - c26
     - 131.5, 40.3
     - 1
     - 36
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_entry\[0\].u_entry_gate``, ``u_report.g_entry\[1\].u_entry_gate``, ``u_report.g_entry\[2\].u_entry_gate``, ``u_report.g_entry\[3\].u_entry_gate``
     - 0
   * - c27
     - 152.8, 40.3
     - 1
     - 53
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_entry\[0\].u_entry_gate``, ``u_report.g_entry\[1\].u_entry_gate``, ``u_report.g_entry\[2\].u_entry_gate``, ``u_report.g_entry\[3\].u_entry_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c28
     - 174.2, 40.3
     - 1
     - 44
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_entry\[0\].u_entry_gate``, ``u_report.g_entry\[1\].u_entry_gate``, ``u_report.g_entry\[2\].u_entry_gate``, ``u_report.g_entry\[3\].u_entry_gate``, ``u_report.g_row\[0\].u_row_gate``, ``u_report.g_row\[1\].u_row_gate``, ``u_report.g_row\[2\].u_row_gate``, ``u_report.g_row\[3\].u_row_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_report.g_row\[6\].u_row_gate``, ``u_report.g_row\[7\].u_row_gate``
     - 0
   * - c29
     - 195.5, 40.3
     - 0
     - 15
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``
     - 0
   * - c30
     - 3.5, 58.9
     - 4
     - 13
     - ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``
     - 12
   * - c31
     - 24.8, 58.9
     - 10
     - 28
     - ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``, ``u_ctrl.g_bank\[0\].u_stats_gate``, ``u_ctrl.g_bank\[1\].u_stats_gate``, ``u_ingest.u_stats_gate``, ``u_search.u_clock_gate``
     - 18
   * - c32
     - 46.1, 58.9
     - 10
     - 42
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``, ``u_covariance.u_clock_gate``, ``u_ctrl.g_bank\[0\].u_stats_gate``, ``u_ctrl.g_bank\[1\].u_stats_gate``, ``u_ingest.u_stats_gate``, ``u_search.u_clock_gate``
     - 6
   * - c33
     - 67.4, 58.9
     - 13
     - 32
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``, ``u_covariance.u_clock_gate``, ``u_ctrl.g_bank\[0\].u_stats_gate``, ``u_ctrl.g_bank\[1\].u_stats_gate``, ``u_ingest.u_stats_gate``, ``u_search.u_clock_gate``
     - 0
   * - c34
     - 88.8, 58.9
     - 14
     - 28
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_covariance.u_clock_gate``, ``u_ctrl.g_bank\[0\].u_stats_gate``, ``u_ctrl.g_bank\[1\].u_stats_gate``, ``u_ingest.u_stats_gate``, ``u_search.u_clock_gate``
     - 0
   * - c35
     - 110.2, 58.9
     - 7
     - 32
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_report.g_row\[4\].u_row_gate``, ``u_report.g_row\[5\].u_row_gate``, ``u_search.u_clock_gate``
     - 0
   * - c36
     - 131.5, 58.9
     - 1
     - 37
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_search.u_clock_gate``
     - 0
   * - c37
     - 152.8, 58.9
     - 0
     - 38
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_search.u_clock_gate``
     - 0
   * - c38
     - 174.2, 58.9
     - 0
     - 37
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``
     - 0
   * - c39
     - 195.5, 58.9
     - 0
     - 20
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``
     - 0
   * - c40
     - 3.5, 77.6
     - 4
     - 6
     - ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``
     - 6
   * - c41
     - 24.8, 77.6
     - 11
     - 22
     - ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``, ``u_covariance.u_clock_gate``, ``u_ctrl.g_bank\[0\].u_stats_gate``, ``u_ctrl.g_bank\[1\].u_stats_gate``, ``u_ingest.u_pair_gate``, ``u_ingest.u_stats_gate``, ``u_tap_store.g_lane\[0\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 8
   * - c42
     - 46.1, 77.6
     - 17
     - 31
     - ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``, ``u_covariance.u_clock_gate``, ``u_ctrl.g_bank\[0\].u_stats_gate``, ``u_ctrl.g_bank\[1\].u_stats_gate``, ``u_ingest.u_pair_gate``, ``u_ingest.u_stats_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[0\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 1
   * - c43
     - 67.4, 77.6
     - 16
     - 37
     - ``u_angle_solver.u_clock_gate``, ``u_config_cdc.u_active_gate``, ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_config_cdc.u_holding_gate``, ``u_covariance.u_clock_gate``, ``u_ctrl.g_bank\[0\].u_stats_gate``, ``u_ctrl.g_bank\[1\].u_stats_gate``, ``u_ingest.u_pair_gate``, ``u_ingest.u_stats_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[1\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c44
     - 88.8, 77.6
     - 14
     - 26
     - ``u_config_cdc.u_bank0_gate``, ``u_config_cdc.u_bank1_gate``, ``u_covariance.u_clock_gate``, ``u_ingest.u_stats_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[1\].u_read_gate``
     - 0
   * - c45
     - 110.2, 77.6
     - 10
     - 25
     - ``u_covariance.u_clock_gate``, ``u_ingest.u_pair_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[2\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c46
     - 131.5, 77.6
     - 3
     - 33
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_ingest.u_pair_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[2\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c47
     - 152.8, 77.6
     - 1
     - 36
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_ingest.u_pair_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[3\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c48
     - 174.2, 77.6
     - 1
     - 35
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_ingest.u_pair_gate``, ``u_tap_store.g_lane\[3\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c49
     - 195.5, 77.6
     - 0
     - 13
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``
     - 0
   * - c50
     - 3.5, 96.2
     - 1
     - 2
     - ``u_ingest.u_pair_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c51
     - 24.8, 96.2
     - 6
     - 7
     - ``u_covariance.u_clock_gate``, ``u_ingest.u_pair_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[0\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c52
     - 46.1, 96.2
     - 7
     - 21
     - ``u_covariance.u_clock_gate``, ``u_ctrl.g_bank\[0\].u_stats_gate``, ``u_ctrl.g_bank\[1\].u_stats_gate``, ``u_ingest.u_pair_gate``, ``u_ingest.u_stats_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[0\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c53
     - 67.4, 96.2
     - 7
     - 16
     - ``u_covariance.u_clock_gate``, ``u_ingest.u_pair_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[1\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c54
     - 88.8, 96.2
     - 6
     - 17
     - ``u_covariance.u_clock_gate``, ``u_ingest.u_pair_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[1\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c55
     - 110.2, 96.2
     - 4
     - 14
     - ``u_ingest.u_pair_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[2\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c56
     - 131.5, 96.2
     - 3
     - 17
     - ``u_covariance.u_clock_gate``, ``u_ingest.u_pair_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[2\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c57
     - 152.8, 96.2
     - 1
     - 20
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_ingest.u_pair_gate``, ``u_search.u_clock_gate``, ``u_tap_store.g_lane\[2\].u_read_gate``, ``u_tap_store.g_lane\[3\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c58
     - 174.2, 96.2
     - 1
     - 17
     - ``u_angle_solver.u_clock_gate``, ``u_covariance.u_clock_gate``, ``u_ingest.u_pair_gate``, ``u_tap_store.g_lane\[3\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
   * - c59
     - 195.5, 96.2
     - 1
     - 5
     - ``u_covariance.u_clock_gate``, ``u_tap_store.g_lane\[3\].u_read_gate``, ``u_tap_store.u_wdata_gate``
     - 0
