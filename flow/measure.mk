# Own measurements of the finished levels
