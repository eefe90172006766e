limit limit_traffic
