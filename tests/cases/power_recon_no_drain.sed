s/(read_valid | base_valid | update_valid | drain_active)/(read_valid | base_valid | update_valid)/
