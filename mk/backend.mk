# partition back-end targets
