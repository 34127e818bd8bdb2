s/assign queue_data = candidate_valid ? candidate : '0;/assign queue_data = cost_valid ? candidate : '0;/
