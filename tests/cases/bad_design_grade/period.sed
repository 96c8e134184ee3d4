s/"period_ns": 1\.000,/"period_ns": 1.111,/
