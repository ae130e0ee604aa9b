s/^    \.enable      (cov_start | busy),$/    .enable      (cov_start | 1'b1),/
