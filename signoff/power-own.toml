# Each partition counts with the power of its own whole sign-off run, the full-load workload.
